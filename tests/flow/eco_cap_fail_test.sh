#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_cap_fail_test.sh : flow/eco_cap.tcl stops on a bad input
# ----------------------------------------------------------------------------
# Usage: tests/flow/eco_cap_fail_test.sh BASE_BUILD_DIR
#
# BASE_BUILD_DIR holds a routed base as the finish stage leaves it before
# eco_cap runs (6_final.odb and finish_after*.spef) with at least one driver
# over 90% of a limit, such as run r29's base. The script runs eco_cap.tcl,
# unchanged, on a copy of the tree whose clk_core period is 0.8 ns shorter,
# so that setup is missed after the load split; eco_cap must then stop with
# its timing error and write no report of success. Not part of CI: it needs
# a routed base (about 10 minutes at 4 threads).
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:?usage: $0 BASE_BUILD_DIR}
for file in 6_final.odb finish_after.spef finish_after_slow.spef finish_after_fast.spef; do
    [ -f "$base/$file" ] || { echo "FAIL: $base/$file is missing"; exit 1; }
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git -C "$root" archive HEAD flow constraints design.json rtl | tar -x -C "$work"
sed -i 's/^set period(clk_core) 8.51;/set period(clk_core) 7.71;/' "$work/constraints/func.sdc"
grep -q '^set period(clk_core) 7.71;' "$work/constraints/func.sdc" || { echo "FAIL: period not changed"; exit 1; }
mkdir -p "$work/build"
cp "$base"/6_final.odb "$base"/finish_after*.spef "$work/build/"

cd "$work"
BUILD_DIR="$work/build" THREADS=${THREADS:-4} openroad -exit -no_init flow/eco_cap.tcl > "$work/eco_cap.log" 2>&1
status=$?
grep -E "before the load split|load split:|drivers near|after the load split|violators left|eco_cap:" "$work/eco_cap.log"
if [ $status -ne 0 ] && grep -q "eco_cap: timing missed after the load split" "$work/eco_cap.log"; then
    echo "pass: eco_cap stopped on the missed timing (exit $status)"
    exit 0
fi
echo "FAIL: eco_cap exit $status without its timing error"
tail -20 "$work/eco_cap.log"
exit 1
