#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# metal_eco_test.sh : flow/metal_eco.tcl and the base digest on bad inputs
# ----------------------------------------------------------------------------
# Run from the repository with release 1.1's base built in build/otdoa_rx.
# Each case runs the stage on that base with a patch of its own, in a
# scratch folder under SCRATCH_ROOT (default build), and checks its exit
# status and the line that it must print. A case whose tool can't run
# fails. The long-net case routes (about ten minutes at 4 threads) and
# passes if the net ends with no antenna violation and no new cell, or if
# the stage stops and names the net.
set -u
cd "$(dirname "$0")/../.."
base=build/otdoa_rx
[ -f $base/6_final.odb ] || { echo "FAIL no base database $base/6_final.odb"; exit 1; }
command -v openroad > /dev/null || { echo "FAIL openroad is not on PATH"; exit 1; }
root=${SCRATCH_ROOT:-build}
mkdir -p "$root"
work=$(mktemp -d "$root/metal_eco_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
failures=0

report() {  # name ok detail
    if [ "$2" = 1 ]; then echo "pass $1"; else echo "FAIL $1: $3"; failures=$((failures + 1)); fi
}

stage() {  # name patch-text [ROUTE_ONLY]
    local name=$1
    mkdir -p "$work/$name"
    printf '%s\n' "$2" > "$work/$name/patch.tcl"
    THREADS=4 ROUTE_ONLY=${3:-0} BUILD_DIR=$work/$name BASE_DIR=$base PATCH=$work/$name/patch.tcl \
        openroad -exit -no_init flow/metal_eco.tcl > "$work/$name/log.txt" 2>&1
}

# ============================================================================
# Base digest
# ============================================================================
mkdir -p "$work/digest_good" "$work/digest_bad"
ln -s "$(realpath $base/6_final.def)" "$work/digest_good/6_final.def"
head -c 100000 $base/6_final.def > "$work/digest_bad/6_final.def"
scripts/check_base_digest.sh "$work/digest_good" > "$work/digest_good.txt" 2>&1
report digest_good "$([ $? -eq 0 ] && echo 1)" "release 1.1's DEF not accepted"
scripts/check_base_digest.sh "$work/digest_bad" > "$work/digest_bad.txt" 2>&1
status=$?
report digest_bad "$([ $status -ne 0 ] && grep -q 'is not the routed base' "$work/digest_bad.txt" && echo 1)" \
    "status $status on a changed DEF"

# ============================================================================
# No free spare
# ============================================================================
# The register file has four mux2 spares: a fifth finds none
stage no_spare 'set patch_unit u_regfile
foreach index {1 2 3 4 5} {
    spare test_$index sg13g2_mux2_1 {A0 _000209_ A1 u_regfile.done_next S _050626_} {X test_net_$index}
}'
status=$?
report no_spare "$([ $status -ne 0 ] && grep -q 'no free sg13g2_mux2_1 of u_regfile' "$work/no_spare/log.txt" && echo 1)" \
    "status $status, $(grep -m1 'metal_eco:' "$work/no_spare/log.txt")"

# A spare of the writer for pins of the register file, 2 mm away
stage far_spare 'set patch_unit u_writer
spare test_far sg13g2_inv_2 {A _051272_} {Y test_far_net}'
status=$?
report far_spare "$([ $status -ne 0 ] && grep -q 'no free sg13g2_inv_2 of u_writer within 100 um' "$work/far_spare/log.txt" && echo 1)" \
    "status $status, $(grep -m1 'metal_eco:' "$work/far_spare/log.txt")"

# ============================================================================
# Changed base layers
# ============================================================================
stage moved_cell 'set patch_unit u_regfile
lassign [[inst_of _081072_] getLocation] x y
[inst_of _081072_] setLocation [expr {$x + 480}] $y'
status=$?
report moved_cell "$([ $status -ne 0 ] && grep -q 'base layers changed after the patch' "$work/moved_cell/log.txt" && \
                    grep -q '_081072_ was' "$work/moved_cell/log.txt" && echo 1)" \
    "status $status, $(grep -m1 'metal_eco:' "$work/moved_cell/log.txt")"

stage new_cell 'set patch_unit u_regfile
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] test_diode'
status=$?
report new_cell "$([ $status -ne 0 ] && grep -q 'test_diode added' "$work/new_cell/log.txt" && echo 1)" \
    "status $status, $(grep -m1 'metal_eco:' "$work/new_cell/log.txt")"

# ============================================================================
# Long net on a spare input
# ============================================================================
# A register-file spare's input on a capture-writer net about 3 mm away
stage long_net 'set patch_unit u_regfile
set spare [inst_of spare_regfile_30]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect [net_of {u_writer.armed$_DFFE_PN0P_.Q}]
note "long net: spare_regfile_30/A on u_writer.armed"' 1
status=$?
log=$work/long_net/log.txt
if [ $status -eq 0 ]; then
    report long_net "$(grep -q 'base layers unchanged in the routed database' "$log" && \
                       grep -Eq 'antenna violations after (routing|jumpers): 0' "$log" && echo 1)" \
        "ended without a clean antenna check"
    grep -E '^antenna violations' "$log"
else
    report long_net "$(grep -q 'antenna violations left after jumpers on' "$log" && echo 1)" \
        "status $status, $(grep -m1 -E 'metal_eco:|Error' "$log")"
    grep -m1 'antenna violations left' "$log"
fi

# Two spare inputs 2.4 mm apart on one net with no driver: no diffusion
# discharges it on any layer, so no jumper can help and the stage must stop
stage no_driver 'set patch_unit u_regfile
set net [odb::dbNet_create $block test_gates_only]
foreach name {spare_regfile_33 spare_writer_33} {
    set spare [inst_of $name]
    $spare setDoNotTouch 0
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect $net
}' 1
status=$?
log=$work/no_driver/log.txt
report no_driver "$([ $status -ne 0 ] && grep -q 'antenna violations left after jumpers on.*test_gates_only' "$log" && echo 1)" \
    "status $status, $(grep -m1 -E 'metal_eco:|Error|antenna violations' "$log")"
grep -E '^antenna violations' "$log"

echo "$failures failures"
[ $failures -eq 0 ]
