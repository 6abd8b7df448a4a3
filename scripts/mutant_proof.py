#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py : proof that the surviving clip mutant changes no event
# ----------------------------------------------------------------------------
# The mutant check of the clip revision leaves one survivor, described as
# "toggle_receiver.sv:23: u_writer.u_clip_ack_receiver.delayed inverted".
# The description does not say at which side of the register the inversion
# sits, so both readings are proved:
#
#   q_inverted  every reader of 'delayed' sees the register's output inverted
#   d_inverted  the register takes the inverted synchronizer output
#
# Each is written as toggle_receiver_mut from the RTL's own text, beside an
# unchanged copy (toggle_receiver_ref), into the harness
# tests/formal/clip_ack_proof.sv, and SymbiYosys proves with ABC's PDR that
# the two event pulses never differ after a reset (multiclock, so that the
# asynchronous reset and the clock gate's latch act as drawn).
#
# One more change, 'delayed' stuck at 0, is not equivalent and must be found
# to fail: it shows that the proof can fail. The script passes only when
# both readings are proved and the stuck change fails with a trace; any
# other verdict (error, time-out, unknown) fails it.
#
# Run from the repository's root: scripts/mutant_proof.py [build folder]
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl" / "toggle_receiver.sv"
HARNESS = ROOT / "tests" / "formal" / "clip_ack_proof.sv"
SOURCES = [ROOT / "rtl" / name for name in ("sync_2ff.sv", "domain_link.sv", "clock_gate.sv")]
CELL = ROOT / "eco" / "tb" / "sg13g2_slgcp_1.sv"
TIMEOUT_S = 600

# name: (edits, expected verdict). Each edit is (old text, new text), and the
# old text must occur exactly once in the RTL.
CHANGES = {
    "q_inverted": (
        [("    logic delayed;\n",
          "    logic delayed;\n    logic delayed_register;\n    assign delayed = ~delayed_register;\n"),
         ("            delayed <= 1'b0;\n", "            delayed_register <= 1'b0;\n"),
         ("            delayed <= synced;\n", "            delayed_register <= synced;\n")],
        "PASS"),
    "d_inverted": (
        [("            delayed <= synced;\n", "            delayed <= ~synced;\n")],
        "PASS"),
    "stuck_at_0": (
        [("            delayed <= synced;\n", "            delayed <= 1'b0;\n")],
        "FAIL"),
}


def module_copy(text, name, edits):
    """The RTL's text as module NAME, with each edit applied once."""
    header = "module toggle_receiver ("
    if text.count(header) != 1:
        sys.exit(f"mutant_proof: '{header}' is not found once in {RTL}")
    text = text.replace(header, f"module {name} (")
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant_proof: {old.strip()!r} occurs {count} times in {RTL}, not once")
        text = text.replace(old, new)
    return text


def sby_file(folder):
    files = [HARNESS, *SOURCES, CELL, folder / "toggle_receiver_ref.sv", folder / "toggle_receiver_mut.sv"]
    reads = "\n".join(f"read -formal -sv {path.name}" for path in files)
    listed = "\n".join(str(path) for path in files)
    return f"""# Written by scripts/mutant_proof.py
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
{reads}
prep -top clip_ack_proof

[files]
{listed}
"""


def verdict(log):
    """SymbiYosys's verdict from its log: PASS, FAIL, or the whole last line."""
    lines = [line for line in log.splitlines() if "DONE (" in line]
    if not lines:
        return "no DONE line"
    match = re.search(r"DONE \((\w+), rc=(\d+)\)", lines[-1])
    return match.group(1) if match else lines[-1]


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "mutant_proof").resolve()
    build.mkdir(parents=True, exist_ok=True)
    text = RTL.read_text()
    failures = 0
    for name, (edits, expected) in CHANGES.items():
        folder = build / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "toggle_receiver_ref.sv").write_text(
            "// Written by scripts/mutant_proof.py from rtl/toggle_receiver.sv, unchanged\n"
            + module_copy(text, "toggle_receiver_ref", []))
        (folder / "toggle_receiver_mut.sv").write_text(
            f"// Written by scripts/mutant_proof.py from rtl/toggle_receiver.sv, change {name}\n"
            + module_copy(text, "toggle_receiver_mut", edits))
        (folder / "proof.sby").write_text(sby_file(folder))
        try:
            run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True,
                                 text=True, timeout=TIMEOUT_S)
            log = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            log = f"time-out after {TIMEOUT_S} s"
        (folder / "sby.log").write_text(log)
        found = verdict(log)
        good = found == expected
        failures += not good
        print(f"{name:12} expected {expected:5} got {found:12} {'ok' if good else 'WRONG'}  ({folder / 'sby.log'})")
    print("MUTANT PROOF " + ("PASS" if failures == 0 else f"FAIL ({failures} wrong)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
