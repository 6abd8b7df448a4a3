#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_regfile_m1.sh : register file unit bench on a release 1.2 copy
# ----------------------------------------------------------------------------
# Run after eco/apply.sh, with paths relative to the repository. REVISION is
# m1 (default) or clip_m1, RTL_DIR names that revision's patched RTL,
# WORK_DIR the build and THREADS its compile threads (default 2). Exit
# status 2 is a failed build, 1 a failed or unfinished bench.
set -euo pipefail
cd "$(dirname "$0")/../.."

revision=${REVISION:-m1}
case "$revision" in
    m1)      rtl=${RTL_DIR:-build/eco_m1/rtl/rtl}
             defines=() ;;
    clip_m1) rtl=${RTL_DIR:-build/eco_clip_m1/rtl/rtl}
             defines=(-DCLIP_REVISION) ;;
    *)       echo "run_regfile_m1.sh: unknown revision $revision (m1 or clip_m1)" >&2
             echo "BENCH FAIL"
             exit 2 ;;
esac
work=${WORK_DIR:-build/eco_regfile_m1_tb/$revision}
mkdir -p "$(dirname "$work")"

# Build
# A clip port left open would run the clip checks without events, so
# PINMISSING stops the build
if ! verilator --binary --timing -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
        -Wwarn-PINMISSING -Werror-PINMISSING "${defines[@]}" \
        --Mdir "$work" --top-module ahb_regfile_m1_tb -o bench eco/tb/ahb_regfile_m1_tb.sv \
        "$rtl/sync_2ff.sv" "$rtl/toggle_sender.sv" "$rtl/toggle_receiver.sv" "$rtl/ahb_regfile.sv" \
        > "$work.log" 2>&1; then
    echo "build failed, see $work.log"
    echo "BENCH FAIL"
    exit 2
fi

# Run
status=0
"$work/bench" > "$work.run.log" 2>&1 || status=$?
grep -v '^- ' "$work.run.log" || true
verdict=$(grep -v '^- ' "$work.run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$work.run.log"; then
    echo "BENCH FAIL (exit status $status, see $work.run.log)"
    exit 1
fi
