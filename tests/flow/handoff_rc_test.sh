#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_rc_test.sh : corner SPEF scaling and its check
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/nominal.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "otdoa_rx"
*DATE "today"
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*D_NET n1 2.5
*CONN
*I u1:A I
*CAP
1 u1:A 2.5
*END
SPEF

failures=0
expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "pass $name (exit $status)"
    else
        echo "FAIL $name (exit $status, $want expected)"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}

# Nominal RC in every corner's file
mkdir -p "$work/nominal"
for corner in slow typical fast; do cp "$work/nominal.spef" "$work/nominal/otdoa_rx_$corner.spef"; done
expect fail nominal_views python3 scripts/check_handoff_rc.py "$work/nominal"

# Each corner written by flow/rc_scale.tcl
mkdir -p "$work/scaled"
scale() {
    printf 'source flow/rc_scale.tcl\nwrite_corner_spef %s %s %s\n' "$@" > "$work/scale.tcl"
    tclsh "$work/scale.tcl"
}
for corner in slow typical fast; do
    scale "$work/nominal.spef" "$work/scaled/otdoa_rx_$corner.spef" $corner
done
expect pass scaled_views python3 scripts/check_handoff_rc.py "$work/scaled"

# Slow and fast swapped
mkdir -p "$work/swapped"
cp "$work/scaled/otdoa_rx_typical.spef" "$work/swapped/"
cp "$work/scaled/otdoa_rx_slow.spef" "$work/swapped/otdoa_rx_fast.spef"
cp "$work/scaled/otdoa_rx_fast.spef" "$work/swapped/otdoa_rx_slow.spef"
expect fail swapped_views python3 scripts/check_handoff_rc.py "$work/swapped"

# A value changed beside the unit
mkdir -p "$work/changed"
cp "$work/scaled/"*.spef "$work/changed/"
sed -i 's/^1 u1:A 2.5/1 u1:A 2.8/' "$work/changed/otdoa_rx_slow.spef"
expect fail changed_value python3 scripts/check_handoff_rc.py "$work/changed"

# A missing file
mkdir -p "$work/missing"
cp "$work/scaled/otdoa_rx_slow.spef" "$work/scaled/otdoa_rx_typical.spef" "$work/missing/"
expect fail missing_view python3 scripts/check_handoff_rc.py "$work/missing"

# No unit line
mkdir -p "$work/no_unit"
cp "$work/scaled/"*.spef "$work/no_unit/"
sed -i '/^\*C_UNIT/d' "$work/no_unit/otdoa_rx_fast.spef"
expect fail no_unit python3 scripts/check_handoff_rc.py "$work/no_unit"

# The scaling refuses a file with no unit line
expect fail write_no_unit scale "$work/no_unit/otdoa_rx_fast.spef" "$work/out.spef" slow

echo "$((7 - failures)) of 7 cases passed"
[ $failures -eq 0 ]
