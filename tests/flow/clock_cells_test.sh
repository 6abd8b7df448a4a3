#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_cells_test.sh : the clip ECO's clock-tree check on a good and a bad input
# ----------------------------------------------------------------------------
# Usage: tests/flow/clock_cells_test.sh BASE_DIR CLIP_DIR
# The base's 6_final.odb against the clip's snapshot of it must pass. The
# clip's 6_1_eco.odb must pass too, unless BAD=1 names a clip database known
# to have moved a base clock cell (run r29's), which must then fail.
# Not part of CI: it needs routed databases.
set -uo pipefail
cd "$(dirname "$0")/../.."
base=${1:?usage: $0 BASE_DIR CLIP_DIR}
clip=${2:?usage: $0 BASE_DIR CLIP_DIR}
failures=0
run() {
    local want=$1 db=$2
    DB=$db SNAPSHOT=$clip/6_1_base_cells.txt openroad -exit -no_init tests/flow/clock_cells_check.tcl 2>&1 |
        grep -E "snapshot cells|CHECK FAILED|no clock cell"
    local status=${PIPESTATUS[0]}
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "pass: $(basename "$db") (exit $status, $want expected)"
    else
        echo "FAIL: $(basename "$db") (exit $status, $want expected)"
        failures=$((failures + 1))
    fi
}
run pass "$base/6_final.odb"
run "$([ "${BAD:-0}" = 1 ] && echo fail || echo pass)" "$clip/6_1_eco.odb"
exit $failures
