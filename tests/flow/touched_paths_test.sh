#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# touched_paths_test.sh : scripts/touched_paths.tcl on good and bad inputs
# ----------------------------------------------------------------------------
# Run from the repository with otdoa_rx_m1 built in build/otdoa_rx_m1. Each
# case runs the script on a scratch folder that links the stage's database
# and extraction, with a net list of its own.
set -u
cd "$(dirname "$0")/../.."
m1=build/otdoa_rx_m1
for file in 6_final.odb metal_eco_slow.spef metal_eco_fast.spef reports/metal_eco_nets.txt; do
    [ -f $m1/$file ] || { echo "FAIL no $m1/$file"; exit 1; }
done
command -v openroad > /dev/null || { echo "FAIL openroad is not on PATH"; exit 1; }
root=${SCRATCH_ROOT:-build}
mkdir -p "$root"
work=$(mktemp -d "$root/touched_paths_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

run() {  # name nets-file spef(yes|no)
    local folder=$work/$1
    mkdir -p "$folder/reports"
    ln -s "$(realpath $m1/6_final.odb)" "$folder/6_final.odb"
    if [ "$3" = yes ]; then
        for corner in slow fast; do ln -s "$(realpath $m1/metal_eco_$corner.spef)" "$folder/metal_eco_$corner.spef"; done
    fi
    cp "$2" "$folder/reports/metal_eco_nets.txt"
    BUILD_DIR=$folder MODE=func openroad -exit -no_init scripts/touched_paths.tcl > "$folder/log.txt" 2>&1
}

report() {  # name ok detail
    if [ "$2" = 1 ]; then echo "pass $1"; else echo "FAIL $1: $3"; failures=$((failures + 1)); fi
}

run good $m1/reports/metal_eco_nets.txt yes
status=$?
report good "$([ $status -eq 0 ] && grep -q 'failures: 0' "$work/good/reports/touched_paths_func.txt" && echo 1)" \
    "status $status"

{ cat $m1/reports/metal_eco_nets.txt; echo no_such_net; } > "$work/bad_nets.txt"
run unknown_net "$work/bad_nets.txt" yes
status=$?
report unknown_net "$([ $status -ne 0 ] && grep -q 'no_such_net: not found' "$work/unknown_net/reports/touched_paths_func.txt" && echo 1)" \
    "status $status"

run no_extraction $m1/reports/metal_eco_nets.txt no
status=$?
report no_extraction "$([ $status -ne 0 ] && grep -q 'no extraction' "$work/no_extraction/log.txt" && echo 1)" \
    "status $status"

: > "$work/empty.txt"
run empty_list "$work/empty.txt" yes
status=$?
report empty_list "$([ $status -ne 0 ] && grep -q 'lists no net' "$work/empty_list/log.txt" && echo 1)" \
    "status $status"

echo "$failures failures"
[ $failures -eq 0 ]
