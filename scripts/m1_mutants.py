#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# m1_mutants.py : change order M1 mutants against the M1 runs
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRATCH = ROOT / "build" / "h1_mutants"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CLOCK_GATE = ROOT / "eco" / "tb" / "sg13g2_slgcp_1.sv"
REGISTER_FILE = "rtl/ahb_regfile.sv"
DESIGNS = {"m1": ROOT / "eco" / "design_m1.json", "clip_m1": ROOT / "eco" / "design_clip_m1.json"}

PERIOD_NS = 8.51
JOBS = 4
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 300

# ============================================================================
# Mutants of the M1 lines
# ============================================================================
# Each edit replaces text that must occur exactly once in the patched
# ahb_regfile.sv, so that a mutant can't silently miss its line.
CLEAR_BLOCK = ("        if (start_accept) begin\n"
               "            done_next          = 1'b0;\n"
               "            aborted_next       = 1'b0;\n"
               "            start_ignored_next = 1'b0;\n"
               "        end\n")
IGNORED_SET = ("        if (start_request && !start_accept) begin\n"
               "            start_ignored_next = 1'b1;\n"
               "        end\n")
CLEAR_HEAD = "        if (start_accept) begin\n            done_next          = 1'b0;\n"

MUTANTS = {
    "no_clear_done": (("m1", "clip_m1"), [("            done_next          = 1'b0;\n", "")]),
    "no_clear_aborted": (("m1", "clip_m1"), [("            aborted_next       = 1'b0;\n", "")]),
    "no_clear_start_ignored": (("m1", "clip_m1"), [("            start_ignored_next = 1'b0;\n", "")]),
    "clear_on_request": (("m1", "clip_m1"), [
        (CLEAR_HEAD, CLEAR_HEAD.replace("start_accept", "start_request"))]),
    "clear_with_core_down": (("m1", "clip_m1"), [
        (CLEAR_HEAD, CLEAR_HEAD.replace("start_accept", "start_request && !busy"))]),
    "clear_on_abort": (("m1", "clip_m1"), [
        (CLEAR_HEAD, CLEAR_HEAD.replace("start_accept", "write_ctrl"))]),
    "id_release_1_1": (("m1", "clip_m1"), [("32'h4F54_0002", "32'h4F54_0001")]),
    "clip_cleared_by_start": (("clip_m1",), [
        (CLEAR_BLOCK, CLEAR_BLOCK.replace("        end\n", "            clip_next          = 1'b0;\n        end\n"))]),
}

# These must survive, so they show the check failing when given with
# --extra. The comment change alters no logic. The clear placed after the
# events can't be seen at the ports, because an accepted START needs BUSY
# low and the core reports a result or an abort only while BUSY is high.
EXTRA_MUTANTS = {
    "comment": (("m1", "clip_m1"), [("An accepted START clears", "A START that is accepted clears")]),
    "clear_wins": (("m1", "clip_m1"), [(CLEAR_BLOCK, ""), (IGNORED_SET, IGNORED_SET + CLEAR_BLOCK)]),
}


def mutate(path, edits):
    text = path.read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{path}: {old.strip()!r} occurs {count} times, not once")
        text = text.replace(old, new)
    path.write_text(text)


# ============================================================================
# Build and runs
# ============================================================================


def design_sources(design, copy):
    """RTL and bench files of the design, moved from its patched copy to COPY."""
    bench = design["bench"]["files"]
    prefix = bench[0][:bench[0].index("/tb/")]
    sources = []
    for name in design["files"] + bench:
        if not name.startswith(prefix + "/"):
            raise RuntimeError(f"{name} is not in the patched copy {prefix}")
        sources.append(copy / name[len(prefix) + 1:])
    return sources


def build(sources, folder, log):
    models = [SRAM / name for name in SRAM_MODELS] + [CLOCK_GATE]
    missing = [str(path) for path in models + sources if not path.exists()]
    if missing:
        raise RuntimeError(f"missing sources: {', '.join(missing)}")

    # The sign-off build (-O1) takes about five minutes for this bench, most
    # of it in one coroutine of the testbench, so mutants are built at -O0.
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(JOBS), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(folder), "--top-module", "otdoa_rx_tb", "-o", "bench"]
    command += [str(path) for path in models + sources]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"build timed out after {BUILD_TIMEOUT_S} s, see {log}")
    binary = folder / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"build failed, see {log}")
    return binary


def bench_passed(text):
    """A run passes when its last line is BENCH PASS, with no failure anywhere."""
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failed = any(word in text for word in ("BENCH FAIL", "%Error", "%Fatal", "Assertion failed"))
    return bool(lines) and lines[-1] == "BENCH PASS" and not failed


def run(binary, plusargs, log):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{' '.join(command)} timed out after {RUN_TIMEOUT_S} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode == 0 and bench_passed(result.stdout)


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


# ============================================================================
# Revisions
# ============================================================================


def check_revision(revision, mutants, only):
    """Rows of (revision, mutant, verdict, detail); the verdict is pass, killed, survived or error."""
    design = json.loads(DESIGNS[revision].read_text())
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if "+sequence=" in plusargs]
    if not runs:
        return [(revision, "-", "error", f"no run of {DESIGNS[revision].name} carries a +sequence")]

    folder = SCRATCH / revision
    shutil.rmtree(folder, ignore_errors=True)
    patched = folder / "patched"
    applied = subprocess.run([str(ROOT / "eco" / "apply.sh"), str(patched.relative_to(ROOT)), revision],
                             cwd=ROOT, capture_output=True, text=True)
    if applied.returncode != 0:
        return [(revision, "-", "error", f"eco/apply.sh failed: {applied.stderr.strip()}")]

    names = ["unmutated"] + [name for name, (revisions, edits) in mutants.items()
                             if revision in revisions and (not only or name in only)]
    rows = []
    for name in names:
        work = folder / name
        copy = work / "src"
        for part in ("rtl", "tb"):
            shutil.copytree(patched / part, copy / part)
        started = time.monotonic()
        try:
            if name != "unmutated":
                mutate(copy / REGISTER_FILE, mutants[name][1])
            binary = build(design_sources(design, copy), work / "obj", work / "build.log")
            failed = [plusargs for plusargs in runs
                      if not run(binary, plusargs, work / f"{run_name(plusargs)}.log")]
        except RuntimeError as error:
            rows.append((revision, name, "error", str(error)))
            print(f"{revision:8s} {name:24s} error: {error}", flush=True)
            if name == "unmutated":
                break
            continue

        if name == "unmutated":
            verdict = "error" if failed else "pass"
            detail = f"fails {', '.join(run_name(p) for p in failed)}" if failed else "every M1 run passes"
        else:
            verdict = "killed" if failed else "survived"
            detail = f"by {', '.join(run_name(p) for p in failed)}" if failed else "every M1 run passes"
        rows.append((revision, name, verdict, detail))
        print(f"{revision:8s} {name:24s} {verdict:8s} {detail} ({time.monotonic() - started:.0f} s)", flush=True)
        if name == "unmutated" and failed:
            break
        shutil.rmtree(work / "obj", ignore_errors=True)
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Apply each mutant of the M1 lines to a patched copy, build the bench and require "
                    "an M1 run to fail. Run from anywhere; scratch goes to build/h1_mutants.")
    parser.add_argument("--revision", choices=sorted(DESIGNS), action="append",
                        help="revision to check (default: both)")
    parser.add_argument("--only", nargs="*", help="mutant names to run, beside the unmutated design")
    parser.add_argument("--extra", choices=sorted(EXTRA_MUTANTS), action="append", default=[],
                        help="add a mutant that must survive, to see the check fail")
    args = parser.parse_args(argv)

    mutants = dict(MUTANTS)
    for name in args.extra:
        mutants[name] = EXTRA_MUTANTS[name]
    only = set(args.only or []) | set(args.extra) if args.only is not None else None
    unknown = sorted(set(args.only or []) - set(mutants))
    if unknown:
        parser.error(f"unknown mutants: {', '.join(unknown)}")

    rows = []
    for revision in args.revision or sorted(DESIGNS):
        rows += check_revision(revision, mutants, only)

    # Summary
    print(f"\n{'revision':8s} {'mutant':24s} {'verdict':8s} detail")
    for revision, name, verdict, detail in rows:
        print(f"{revision:8s} {name:24s} {verdict:8s} {detail}")
    bad = [row for row in rows if row[2] in ("error", "survived")]
    mutant_rows = [row for row in rows if row[1] != "unmutated" and row[2] != "error"]
    killed = sum(1 for row in mutant_rows if row[2] == "killed")
    print(f"\n{killed} of {len(mutant_rows)} mutants killed, {len(bad)} rows failing")
    print("M1 MUTANTS FAIL" if bad else "M1 MUTANTS PASS")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
