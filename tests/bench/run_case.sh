#!/bin/sh
# ----------------------------------------------------------------------------
# run_case.sh : one case folder through the top-level testbench
# ----------------------------------------------------------------------------
# Usage: tests/bench/run_case.sh BENCH CASES [build folder]
# BENCH is a copy of the top-level bench (build/bench/tb/otdoa_rx_tb.sv) and
# CASES a folder holding the case folder small.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$1
cases=$2
build=${3:-/tmp/run_case}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root" || exit 2
mkdir -p "$build"
[ -f "$bench" ] || { echo "no bench $bench"; exit 2; }
[ -f "$cases/small/expected.hex" ] || { echo "no case $cases/small"; exit 2; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models eco/tb/sg13g2_slgcp_1.sv"

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps \
        --top-module otdoa_rx_tb --Mdir "$build" -o otdoa_rx_tb \
        $models $files "$bench" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
fi

# Run
log="$build/run.log"
timeout 300 "$build/otdoa_rx_tb" +test=small "+cases=$cases" +period_ns=8.51 > "$log" 2>&1
code=$?
last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
grep -E 'PATH|ERROR|FAIL' "$log" | head -8
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    echo "$cases: PASS"
    exit 0
fi
echo "$cases: FAIL, see $log"
exit 1
