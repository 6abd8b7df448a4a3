#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# spare_report_test.sh : scripts/spare_report.tcl on good and bad databases
# ----------------------------------------------------------------------------
# Run as: [SCRATCH_ROOT=folder] tests/flow/spare_report_test.sh
# The altered copies of the clip database take about 140 MB each, in a
# folder under SCRATCH_ROOT (build) that is removed at the end.
set -u
cd "$(dirname "$0")/../.."
base=build/otdoa_rx/6_final.odb
clip=build/otdoa_rx_clip/6_final.odb
no_spares=build/otdoa_rx/2_2_pdn.odb

# ============================================================================
# Tool and inputs
# ============================================================================
missing=0
command -v openroad > /dev/null || { echo "FAIL openroad not found"; missing=1; }
for file in $base $clip $no_spares; do
    [ -r "$file" ] || { echo "FAIL $file not found"; missing=1; }
done
[ "$missing" -eq 0 ] || exit 1

root=${SCRATCH_ROOT:-build}
mkdir -p "$root"
work=$(mktemp -d -p "$root" spare_report.XXXXXX)
trap 'rm -rf "$work"' EXIT

# ============================================================================
# Altered copies of the clip database
# ============================================================================
# kept.odb is read and written unchanged. rewired.odb moves the first input
# of the first used spare onto a free spare's tie net, and moved.odb has the
# input back and the spare one site to the east. no_tie.odb has the spare
# back in place and loses the tie of a free spare.
cat > "$work/alter.tcl" <<'TCL'
source flow/settings.tcl
source flow/spares.tcl
read_db $::env(CLIP)
write_db $::env(WORK)/kept.odb

set used ""
set free ""
foreach unit $spare_units {
    foreach spare [unit_spares $unit] {
        if {[spare_is_free $spare]} {
            if {$free eq ""} { set free $spare }
        } elseif {$used eq ""} {
            set used $spare
        }
    }
}
if {$used eq "" || $free eq ""} { error "no used and free spare in $::env(CLIP)" }

foreach iterm [$used getITerms] {
    if {[$iterm isInputSignal]} break
}
set old [$iterm getNet]
$used setDoNotTouch 0
$iterm disconnect
$iterm connect [spare_tie_net $free]
puts "rewired [$used getName]/[[$iterm getMTerm] getName] from [$old getName] to [[spare_tie_net $free] getName]"
write_db $::env(WORK)/rewired.odb

$iterm disconnect
$iterm connect $old
lassign [$used getLocation] x y
$used setLocation [expr {$x + 480}] $y
puts "moved [$used getName] by 0.48 um"
write_db $::env(WORK)/moved.odb

$used setLocation $x $y
set tie [spare_tie $free]
puts "removed [$tie getName]"
$tie setDoNotTouch 0
odb::dbInst_destroy $tie
write_db $::env(WORK)/no_tie.odb
TCL
if ! CLIP=$clip WORK=$work openroad -exit -no_init "$work/alter.tcl" > "$work/alter.log" 2>&1 ||
   [ ! -s "$work/kept.odb" ] || [ ! -s "$work/rewired.odb" ] || [ ! -s "$work/moved.odb" ] ||
   [ ! -s "$work/no_tie.odb" ]; then
    echo "FAIL altered copies not written"
    cat "$work/alter.log"
    exit 1
fi
grep -E "^(rewired|moved|removed) " "$work/alter.log"

# ============================================================================
# Cases
# ============================================================================
# Every case needs the report's own last line, so that a crash counts as a
# failure of the case and never as the expected FAIL.
failures=0
case_() {  # name expected-status expected-line-pattern database [reference]
    local name=$1 status=$2 pattern=$3 database=$4 reference=${5:-}
    local out=$work/$name.txt
    DATABASE=$database REFERENCE=$reference REPORT=$work/$name.rpt \
        openroad -exit -no_init scripts/spare_report.tcl > "$out" 2>&1
    local got=$?
    local last
    last=$(tail -1 "$work/$name.rpt" 2>/dev/null)
    if [ "$got" -eq "$status" ] && [[ $last =~ ^[0-9]+\ failures$ ]] && grep -Eq "$pattern" "$work/$name.rpt"; then
        echo "pass $name"
    else
        echo "FAIL $name: status $got (want $status), last line '$last', pattern '$pattern'"
        tail -20 "$out"
        failures=$((failures + 1))
    fi
}

case_ base_passes        0 "^0 failures$"                                       $base
case_ clip_passes        0 "^pass +u_regfile: ties +35 ties, removed"           $clip
case_ no_spares          1 "^FAIL +u_writer: spare gates +none"                 $no_spares
case_ tie_missing        1 "^FAIL +u_[a-z]+: ties +spare_[a-z]+_[0-9]+ tie missing" "$work/no_tie.odb"
case_ reference_kept     0 "^pass +u_[a-z]+: reference spares +[1-9][0-9]* used, all kept" "$work/kept.odb" $clip
case_ reference_rewired  1 "^FAIL +u_[a-z]+: reference spares +spare_[a-z]+_[0-9]+/[A-Z0-9]+ was " "$work/rewired.odb" $clip
case_ reference_moved    1 "^FAIL +u_[a-z]+: reference spares +spare_[a-z]+_[0-9]+ was sg13g2_" "$work/moved.odb" $clip

echo "spare_report cases failed: $failures"
[ "$failures" -eq 0 ]
