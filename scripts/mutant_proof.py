#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py : proofs that surviving mutants change no output
# ----------------------------------------------------------------------------
# Each check writes the changed module from the RTL's own text, proves a
# harness under tests/formal with SymbiYosys and ABC's PDR (multiclock, so
# that asynchronous resets and the latches of the clock gates act as drawn),
# and compares the verdict with the expected one. Every proof has beside it
# a change that must fail with a trace, to show that the proof can fail. The
# script passes only when every verdict is the expected one; an error, a
# time-out or an unknown verdict fails it.
#
# Run from the repository's root: scripts/mutant_proof.py [build folder]
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
FORMAL = ROOT / "tests" / "formal"
CELL = ROOT / "eco" / "tb" / "sg13g2_slgcp_1.sv"
TIMEOUT_S = 600


def module_copy(path, module, name, edits):
    """The text of PATH with MODULE renamed to NAME and each edit applied once."""
    text = path.read_text()
    header = f"module {module} ("
    if text.count(header) != 1:
        sys.exit(f"mutant_proof: '{header}' is not found once in {path}")
    text = text.replace(header, f"module {name} (")
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant_proof: {old.strip()!r} occurs {count} times in {path}, not once")
        text = text.replace(old, new)
    origin = path.relative_to(ROOT)
    return f"// Written by scripts/mutant_proof.py from {origin}\n" + text


# ============================================================================
# Clip revision: acknowledge receiver in the capture writer
# ============================================================================
# Survivor "toggle_receiver.sv:23: u_writer.u_clip_ack_receiver.delayed
# inverted". The description does not say at which side of the register the
# inversion sits, so both readings are proved:
#
#   q_inverted  every reader of 'delayed' sees the register's output inverted
#   d_inverted  the register takes the inverted synchronizer output
#
# tests/formal/clip_ack_proof.sv compares the two event pulses. 'delayed'
# stuck at 0 is not equivalent and must fail.
RECEIVER = RTL / "toggle_receiver.sv"

RECEIVER_CHANGES = {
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


def receiver_checks():
    harness = FORMAL / "clip_ack_proof.sv"
    sources = [RTL / name for name in ("sync_2ff.sv", "domain_link.sv", "clock_gate.sv")]
    for name, (edits, expected) in RECEIVER_CHANGES.items():
        written = {
            "toggle_receiver_ref.sv": module_copy(RECEIVER, "toggle_receiver", "toggle_receiver_ref", []),
            "toggle_receiver_mut.sv": module_copy(RECEIVER, "toggle_receiver", "toggle_receiver_mut", edits),
        }
        files = [harness, *sources, CELL]
        reads = [f"read -formal -sv {path.name}" for path in files + [pathlib.Path(n) for n in written]]
        script = reads + ["prep -top clip_ack_proof"]
        yield name, expected, files, written, script, "abc pdr"


# ============================================================================
# Base revision: start of the hop equalizer
# ============================================================================
# Survivor "hop_equalizer.sv:849: the case match for 'if (start) begin' stuck
# at 1, in the logic of u_equalizer.hop". The match is that of the IDLE arm
# of the sequence case, stuck in the mux tree of hop alone. DRAIN's arm comes
# first in that tree, so in every state but DRAIN a start clears hop, which
# the edit below writes as a statement ahead of the case.
#
# The proof has two parts. equalizer_start_proof shows with the RTL of
# measurement_control and hop_equalizer that a start reaches the equalizer
# only in IDLE (parent_start), and fails with a free start (free_start).
# equalizer_hop_proof then compares the changed copy with the RTL while a
# start is let through only in IDLE (idle_match_stuck_1). A start that sets
# hop to 1 instead of 0 must fail (start_sets_one).
#
# The two copies of the equalizer come to about 9,100 latches in the model.
# ABC's scorr merges the signals that are equal by induction before PDR runs,
# because PDR alone gives no verdict on them within the time-out. Its -q
# stops the sweep once the miter output is shown to differ, so that a
# change that must fail reaches PDR in seconds.
EQUALIZER = RTL / "hop_equalizer.sv"
EQUALIZER_UNITS = [RTL / f"{name}.sv" for name in (
    "clock_gate", "sync_2ff", "toggle_receiver", "toggle_sender", "descrambler",
    "cordic_vector", "cordic_rotate", "measurement_control", "stitch_predictor", "hop_equalizer")]

# The stitch predictor's outputs and the equalizer signals that drive its
# inputs (the predictor runs on the equalizer's gated clock, whose enable
# follows state, start, abort and done)
STITCH_OUTPUTS = ("stitch_busy", "stitch_solved", "stitch_i", "stitch_q")
STITCH_INPUTS = ("state", "estimate_start", "hop", "s1_valid", "mode_send", "product_step", "s1_late",
                 "s1_symbol", "s1_m", "s1_i", "s1_q", "stitch_solve")

CASE_HEAD = "            case (state)\n                IDLE: begin\n                    if (start) begin\n"
START_CLEAR = ("                        hop            <= '0;\n"
               "                        hop_base       <= '0;\n")

EQUALIZER_CHANGES = {
    "idle_match_stuck_1": (
        [(CASE_HEAD, "            if (start && (state != DRAIN)) begin\n"
                     "                hop <= '0;\n"
                     "            end\n\n" + CASE_HEAD)],
        "PASS"),
    "start_sets_one": (
        [(START_CLEAR, START_CLEAR.replace("<= '0;", "<= 3'd1;", 1))],
        "FAIL"),
}


def slang_read(files, tops):
    # The RTL's own assertions check the capture bank's timing and the
    # combiner's callers, which are free here
    names = " ".join(path.name for path in files)
    top_options = " ".join(f"--top {top}" for top in tops)
    return f"read_slang --ignore-assertions {top_options} {names}"


def equalizer_checks():
    harness = FORMAL / "equalizer_start_proof.sv"
    files = [harness, CELL, *EQUALIZER_UNITS]
    for name, parent, expected in (("parent_start", 1, "PASS"), ("free_start", 0, "FAIL")):
        script = [slang_read([CELL, *EQUALIZER_UNITS], ["hop_equalizer", "measurement_control"]),
                  "expose hop_equalizer/w:state",
                  f"read -formal -sv {harness.name}",
                  f"chparam -set PARENT {parent} equalizer_start_proof",
                  "prep -top equalizer_start_proof",
                  "memory_map",
                  "opt_clean"]
        yield name, expected, files, {}, script, "abc pdr"

    harness = FORMAL / "equalizer_hop_proof.sv"
    units = [path for path in EQUALIZER_UNITS if path.stem != "measurement_control"]
    files = [harness, CELL, *units]
    copies = ("hop_equalizer", "hop_equalizer_mut")
    for name, (edits, expected) in EQUALIZER_CHANGES.items():
        written = {"hop_equalizer_mut.sv": module_copy(EQUALIZER, "hop_equalizer", "hop_equalizer_mut", edits)}
        script = [slang_read([CELL, *units, pathlib.Path("hop_equalizer_mut.sv")], list(copies)),
                  # The stitch predictor is cut out of both copies: its
                  # outputs become inputs that the harness drives alike, and
                  # its inputs and each copy's state become outputs that the
                  # harness compares
                  " ".join(["delete", *(f"{copy}/u_stitch" for copy in copies)]),
                  " ".join(["expose -input", *(f"{copy}/w:{wire}" for copy in copies for wire in STITCH_OUTPUTS)]),
                  " ".join(["expose", *(f"{copy}/w:{wire}" for copy in copies for wire in STITCH_INPUTS)]),
                  f"read -formal -sv {harness.name}",
                  "prep -top equalizer_hop_proof",
                  "memory_map",
                  "opt_clean",
                  "setundef -zero -init"]
        yield name, expected, files, written, script, "abc scorr -q; pdr"


# ============================================================================
# Base revision: inner clock gate of the occasion combiner
# ============================================================================
# Survivor "u_combiner.u_combine_gate's enable stuck at 1", which is the
# combiner with one clock gate. The inner gate is closed while the outer one
# is open only while the combiner is idle and the sweep reads, and then the
# registers behind it would load their own values. The four products are
# the exception: a reset in flight can leave them nonzero, and only the
# single gate clears them in a sweep. The sums never add them before the
# next correlate reloads them.
#
# tests/formal/combiner_gate_proof.sv compares the RTL with the changed copy,
# outputs and bank inputs, with the banks cut out (sram_256x48_cut). The
# mutant must pass (combine_gate_open). An inner enable without !idle stops
# the request pipeline in flight and must fail (combine_wake_no_idle).
#
# scorr runs to its end here. With -q it stops after three rounds, because
# the miter output is not constant by induction alone, and PDR then gives no
# verdict within the time-out.
COMBINER = RTL / "occasion_combiner.sv"
BANK_PORTS = ("gated_clk", "bank_enable", "bank_write", "bank_address", "write_word")

COMBINER_CHANGES = {
    "combine_gate_open": (
        [(".enable      (combine_wake),", ".enable      (1'b1),")],
        "PASS"),
    "combine_wake_no_idle": (
        [("abort | combine_busy;", "abort | clear_done;")],
        "FAIL"),
}


def combiner_checks():
    harness = FORMAL / "combiner_gate_proof.sv"
    stub = FORMAL / "sram_256x48_cut.sv"
    units = [CELL, RTL / "clock_gate.sv", stub]
    files = [harness, *units]
    copies = ("occasion_combiner_ref", "occasion_combiner_mut")
    for name, (edits, expected) in COMBINER_CHANGES.items():
        written = {
            "occasion_combiner_ref.sv": module_copy(COMBINER, "occasion_combiner", copies[0], []),
            "occasion_combiner_mut.sv": module_copy(COMBINER, "occasion_combiner", copies[1], edits),
        }
        exposed = " ".join(f"{copy}/w:{port}" for copy in copies for port in BANK_PORTS)
        script = [slang_read([*units, *(pathlib.Path(n) for n in written)], copies),
                  " ".join(["expose -input", *(f"{copy}/w:macro_data" for copy in copies)]),
                  f"expose {exposed}",
                  f"read -formal -sv {harness.name}",
                  "prep -top combiner_gate_proof",
                  "opt_clean",
                  "setundef -zero -init"]
        yield name, expected, files, written, script, "abc scorr; pdr"


# ============================================================================
# Runs
# ============================================================================
def sby_file(folder, files, written, script, engine):
    listed = "\n".join([str(path) for path in files] + [str(folder / name) for name in written])
    lines = "\n".join(script)
    return f"""# Written by scripts/mutant_proof.py
[options]
mode prove
multiclock on

[engines]
{engine}

[script]
{lines}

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


def run_check(build, name, expected, files, written, script, engine):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in written.items():
        (folder / file_name).write_text(text)
    (folder / "proof.sby").write_text(sby_file(folder, files, written, script, engine))

    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True,
                             text=True, timeout=TIMEOUT_S)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = f"time-out after {TIMEOUT_S} s"
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(log)

    found = verdict(log)
    good = found == expected
    print(f"{name:20} expected {expected:5} got {found:12} {'ok' if good else 'WRONG'}  "
          f"{seconds:6.1f} s  ({folder / 'sby.log'})", flush=True)
    return good


def main():
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "mutant_proof").resolve()
    build.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    failures = 0
    for check in [*receiver_checks(), *equalizer_checks(), *combiner_checks()]:
        failures += not run_check(build, *check)

    seconds = time.monotonic() - start
    print(f"MUTANT PROOF {'PASS' if failures == 0 else f'FAIL ({failures} wrong)'} in {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
