#!/bin/sh
# ----------------------------------------------------------------------------
# run_equalizer_cycles.sh : equalizer cycles per occasion on the released cases
# ----------------------------------------------------------------------------
# Usage: tests/bench/run_equalizer_cycles.sh [build folder] [limit]
# Builds the top-level bench (a copy in build/bench/tb, see make bench-copy)
# with tests/bench/equalizer_cycles.sv bound into the equalizer, runs the
# cases of eight hops and the CRS case, and fails when an occasion takes more
# than the limit (default 4608 core cycles), when no occasion is counted, or
# when a run does not end with BENCH PASS.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-/tmp/equalizer_cycles}
limit=${2:-4608}
bench=build/bench/tb/otdoa_rx_tb.sv
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$root" || exit 2
mkdir -p "$build"
[ -f "$bench" ] || { echo "no bench $bench (make bench-copy)"; exit 2; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models eco/tb/sg13g2_slgcp_1.sv"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps \
        --top-module otdoa_rx_tb --Mdir "$build" -o otdoa_rx_tb \
        $models $files tests/bench/equalizer_cycles.sv "$bench" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
fi

status=0
for test in workload full_scale occasion_flip cell_change crs; do
    log="$build/$test.log"
    timeout 300 "$build/otdoa_rx_tb" "+test=$test" "+cycle_limit=$limit" +period_ns=8.51 > "$log" 2>&1
    code=$?
    grep '^EQUALIZER' "$log"
    if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^EQUALIZER PASS' "$log"; then
        echo "$test: FAIL, see $log"
        status=1
    fi
done
[ $status -eq 0 ] && echo "equalizer cycles: PASS (limit $limit)" || echo "equalizer cycles: FAIL (limit $limit)"
exit $status
