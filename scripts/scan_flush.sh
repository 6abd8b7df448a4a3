#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_flush.sh : scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------
# Run as: [DATABASE=file.odb] [NETLIST=file.v] scripts/scan_flush.sh
set -euo pipefail

build=${BUILD_DIR:-build/otdoa_rx}
database=${DATABASE:-$build/3_scan.odb}
chain_report=${CHAIN_REPORT:-$build/reports/scan_chains.txt}
work=${WORK_DIR:-$build/scan_flush}
mkdir -p "$work"

platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
corner=typ_1p20V_25C

# ============================================================================
# Netlist
# ============================================================================
netlist=${NETLIST:-$work/netlist.v}
if [[ -z ${NETLIST:-} ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$work/netlist.tcl"
    openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1
fi

# ============================================================================
# Cell models
# ============================================================================
# Functions and flops come from the kit's Liberty. The clock gate has no
# function there and is modelled in the testbench. SRAMs are empty shells,
# because shift never reads them.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func \
    $platform_lib/sg13g2_stdcell_$corner.lib; write_verilog -noattr $work/cells.v"
yosys -q -l "$work/macros.log" -p "read_liberty -lib \
    $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib \
    $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$corner.lib \
    $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner.lib; \
    write_verilog -noattr -blackboxes $work/macros.v"

# ============================================================================
# Chain lengths
# ============================================================================
# Every scan flop of the netlist must be counted in exactly one chain
lengths=$(awk '$1 ~ /^[0-9]+$/ { printf "+length%s=%s ", $1, $3 }' "$chain_report")
chained=$(awk '$1 ~ /^[0-9]+$/ { total += $3 } END { print total + 0 }' "$chain_report")
flops=$(grep -cE '^ *sg13g2_sdfrbpq?_[12] ' "$netlist" || true)
echo "scan flops in netlist: $flops, in chains: $chained"
if [[ $flops -ne $chained ]]; then
    echo "SCAN FLUSH FAIL, chain report does not match the netlist"
    exit 1
fi

# ============================================================================
# Build and run
# ============================================================================
verilator --binary --timing -j 2 --top-module scan_flush_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --Mdir "$work/obj" -o scan_flush \
    scripts/scan_flush.sv "$work/cells.v" "$work/macros.v" "$netlist" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# shellcheck disable=SC2086
"$work/obj/scan_flush" $lengths | tee "$work/run.log"
grep -q '^SCAN FLUSH PASS' "$work/run.log"
