#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# m1_mutants.py : change order M1 mutants against the M1 benches
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import fcntl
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
UNIT_BENCH = ROOT / "eco" / "tb" / "run_regfile_m1.sh"
REGISTER_FILE = "rtl/ahb_regfile.sv"
DESIGNS = {"m1": ROOT / "eco" / "design_m1.json", "clip_m1": ROOT / "eco" / "design_clip_m1.json"}

PERIOD_NS       = 8.51
THREADS         = 4
OUTPUT_GROUPS   = 4
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S   = 300
UNIT_TIMEOUT_S  = 600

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

    # Only the unit bench sees this one. At the ports an accepted START needs
    # BUSY low and the core reports a result or an abort only while BUSY is
    # high, so the two never meet in one cycle.
    "clear_wins": (("m1", "clip_m1"), [(CLEAR_BLOCK, ""), (IGNORED_SET, IGNORED_SET + CLEAR_BLOCK)]),
}

# Alters no logic, so it must survive and shows the check failing when
# given with --extra
EXTRA_MUTANTS = {
    "comment": (("m1", "clip_m1"), [("An accepted START clears", "A START that is accepted clears")]),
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


def build(sources, folder, log, threads):
    models = [SRAM / name for name in SRAM_MODELS] + [CLOCK_GATE]
    missing = [str(path) for path in models + sources if not path.exists()]
    if missing:
        raise RuntimeError(f"missing sources: {', '.join(missing)}")

    # The sign-off build (-O1) takes about five minutes for this bench, most
    # of it in one coroutine of the testbench, so mutants are built at -O0.
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(OUTPUT_GROUPS), "--output-split-cfuncs", "1000",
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


def run_unit(revision, copy, work, threads):
    """True when the register file unit bench passes on the copy's RTL."""
    if not UNIT_BENCH.exists():
        raise RuntimeError(f"missing {UNIT_BENCH}")
    environment = dict(os.environ, REVISION=revision, RTL_DIR=str(copy / "rtl"), WORK_DIR=str(work / "unit"),
                       THREADS=str(threads))
    log = work / "unit.out"
    try:
        result = subprocess.run([str(UNIT_BENCH)], cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=UNIT_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"unit bench timed out after {UNIT_TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)

    # Exit status 2 is a failed build, which judges nothing
    if result.returncode == 2:
        raise RuntimeError(f"unit bench build failed, see {work / 'unit.log'}")
    if result.returncode not in (0, 1):
        raise RuntimeError(f"unit bench ended with status {result.returncode}, see {log}")
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    if result.returncode == 0 and verdict == "BENCH PASS":
        return True
    if result.returncode == 1 and verdict.startswith("BENCH FAIL"):
        return False
    raise RuntimeError(f"unit bench gave status {result.returncode} with last line {verdict!r}, see {log}")


# ============================================================================
# Revisions and mutants
# ============================================================================


def prepare(revision, scratch):
    """Patched copy of the revision and its M1 runs, or an error row."""
    design = json.loads(DESIGNS[revision].read_text())
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if "+sequence=" in plusargs]
    if not runs:
        return None, (revision, "-", "error", f"no run of {DESIGNS[revision].name} carries a +sequence", 0.0)

    folder = scratch / revision
    shutil.rmtree(folder, ignore_errors=True)
    patched = folder / "patched"
    applied = subprocess.run([str(ROOT / "eco" / "apply.sh"), str(patched.relative_to(ROOT)), revision],
                             cwd=ROOT, capture_output=True, text=True)
    if applied.returncode != 0:
        return None, (revision, "-", "error", f"eco/apply.sh failed: {applied.stderr.strip()}", 0.0)
    return (design, runs, folder, patched), None


def check_mutant(revision, name, edits, prepared, threads):
    """Row of (revision, mutant, verdict, detail, seconds); the verdict is pass, killed, survived or error."""
    design, runs, folder, patched = prepared
    work = folder / name
    copy = work / "src"
    started = time.monotonic()
    try:
        for part in ("rtl", "tb"):
            shutil.copytree(patched / part, copy / part)
        if edits:
            mutate(copy / REGISTER_FILE, edits)
        binary = build(design_sources(design, copy), work / "obj", work / "build.log", threads)
        failed = [run_name(plusargs) for plusargs in runs
                  if not run(binary, plusargs, work / f"{run_name(plusargs)}.log")]
        unit_passed = run_unit(revision, copy, work, threads)
    except (RuntimeError, OSError) as error:
        row = (revision, name, "error", str(error), time.monotonic() - started)
        print(f"{revision:8s} {name:24s} error    {error}", flush=True)
        return row

    top = f"top fails {', '.join(failed)}" if failed else "top passes"
    unit = "unit passes" if unit_passed else "unit fails"
    if name == "unmutated":
        verdict = "pass" if not failed and unit_passed else "error"
    else:
        verdict = "killed" if failed or not unit_passed else "survived"
    seconds = time.monotonic() - started
    print(f"{revision:8s} {name:24s} {verdict:8s} {top}; {unit} ({seconds:.0f} s)", flush=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    shutil.rmtree(work / "unit", ignore_errors=True)
    return (revision, name, verdict, f"{top}; {unit}", seconds)


def check_all(tasks, jobs, threads):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(check_mutant, *task, threads) for task in tasks]
        return [future.result() for future in futures]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Apply each mutant of the M1 lines to a patched copy and require the M1 runs of the "
                    "top-level bench or the register file unit bench to fail. Run from anywhere.")
    parser.add_argument("--revision", choices=sorted(DESIGNS), action="append",
                        help="revision to check (default: both)")
    parser.add_argument("--only", nargs="*", help="mutant names to run, beside the unmutated design")
    parser.add_argument("--extra", choices=sorted(EXTRA_MUTANTS), action="append", default=[],
                        help="add a mutant that must survive, to see the check fail")
    parser.add_argument("--scratch", type=pathlib.Path, default=SCRATCH,
                        help=f"folder for the copies and builds, inside the repository (default "
                             f"{SCRATCH.relative_to(ROOT)})")
    parser.add_argument("--jobs", type=int, default=2,
                        help=f"mutants built and run at once, sharing {THREADS} compile threads (default 2)")
    args = parser.parse_args(argv)
    if not 1 <= args.jobs <= THREADS:
        parser.error(f"--jobs must be 1 to {THREADS}")
    scratch = pathlib.Path(os.path.abspath(args.scratch))
    if ROOT not in scratch.parents:
        parser.error(f"--scratch {args.scratch} is not inside {ROOT}")

    # Two runs in one scratch folder would remove each other's copies
    scratch.mkdir(parents=True, exist_ok=True)
    lock = open(scratch / "lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print(f"another run holds {scratch / 'lock'}")
        print("M1 MUTANTS FAIL")
        return 1

    mutants = dict(MUTANTS)
    for name in args.extra:
        mutants[name] = EXTRA_MUTANTS[name]
    only = set(args.only or []) | set(args.extra) if args.only is not None else None
    unknown = sorted(set(args.only or []) - set(mutants))
    if unknown:
        parser.error(f"unknown mutants: {', '.join(unknown)}")

    # Each build gets its share of the threads, because layout runs share
    # the machine
    threads = max(1, THREADS // args.jobs)
    started = time.monotonic()
    revisions = args.revision or sorted(DESIGNS)

    # Patched copies, then the unmutated design of each, then the mutants
    # of each revision whose unmutated design passes
    rows = []
    prepared = {}
    for revision in revisions:
        copy, error_row = prepare(revision, scratch)
        if error_row:
            rows.append(error_row)
        else:
            prepared[revision] = copy
    rows += check_all([(revision, "unmutated", [], prepared[revision]) for revision in prepared],
                      args.jobs, threads)
    passing = [row[0] for row in rows if row[1] == "unmutated" and row[2] == "pass"]
    tasks = [(revision, name, edits, prepared[revision]) for revision in passing
             for name, (mutant_revisions, edits) in mutants.items()
             if revision in mutant_revisions and (not only or name in only)]
    rows += check_all(tasks, args.jobs, threads)
    wall = time.monotonic() - started

    # Summary
    order = {revision: index for index, revision in enumerate(revisions)}
    names = ["-", "unmutated"] + list(mutants)
    rows.sort(key=lambda row: (order[row[0]], names.index(row[1])))
    print(f"\n{'revision':8s} {'mutant':24s} {'verdict':8s} {'time':>6s}  detail")
    for revision, name, verdict, detail, seconds in rows:
        print(f"{revision:8s} {name:24s} {verdict:8s} {seconds:5.0f}s  {detail}")
    bad = [row for row in rows if row[2] in ("error", "survived")]
    mutant_rows = [row for row in rows if row[1] not in ("-", "unmutated") and row[2] != "error"]
    killed = sum(1 for row in mutant_rows if row[2] == "killed")
    print(f"\n{killed} of {len(mutant_rows)} mutants killed, {len(bad)} rows failing")
    print(f"wall time {wall / 60:.1f} min with --jobs {args.jobs} ({threads} compile threads each)")
    print("M1 MUTANTS FAIL" if bad else "M1 MUTANTS PASS")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
