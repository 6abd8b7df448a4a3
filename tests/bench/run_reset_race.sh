#!/bin/sh
# ----------------------------------------------------------------------------
# run_reset_race.sh : build and run the reset race testbench
# ----------------------------------------------------------------------------
# Usage: tests/bench/run_reset_race.sh [build folder]   (default /tmp/reset_race)
# RTL_DIR, when set, takes the place of rtl/ in the file list of design.json.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-/tmp/reset_race}
rtl=${RTL_DIR:-}
period=8.51
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root" || exit 2
mkdir -p "$build"

# RTL file list
files=$(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
')
if [ -n "$rtl" ]; then
    files=$(echo "$files" | sed "s#^rtl/#$rtl/#")
fi

# Models of the SRAM macros and the clock gate cell
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models eco/tb/sg13g2_slgcp_1.sv"

# Build
begun=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps \
        --top-module reset_race_tb --Mdir "$build" -o reset_race_tb \
        $models $files tests/bench/reset_race_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
fi

echo "built in $(( $(date +%s) - begun )) s"

# Runs
status=0
for test in ${TESTS:-done_race abort_race profile_race dm_ready}; do
    log="$build/$test.log"
    begun=$(date +%s.%N)
    timeout 120 "$build/reset_race_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $begun" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        status=1
    fi
    printf '%-14s %-4s %6.1f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -c ' ns ERROR ' "$log") errors, $log"
done
exit $status
