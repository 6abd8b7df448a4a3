#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xstate_sim.sh : four-state simulation of the outputs after reset
# ----------------------------------------------------------------------------
# Run from the repository root as: [BUILD_DIR=dir] [DESIGN_FILE=file] scripts/xstate_sim.sh
set -euo pipefail

build=${BUILD_DIR:-build/otdoa_rx}
work=${WORK_DIR:-$build/xstate}
# BENCH names a revision's patched copy of the bench (its ID value)
bench=${BENCH:-$(dirname "$0")/../tb/xstate_tb.sv}
mkdir -p "$work"

platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
corner=typ_1p20V_25C
# DESIGN_FILE names the revision's file list (eco/design_clip.json for the
# clip revision)
design=${DESIGN_FILE:-design.json}
macros=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['macros']))")
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# ============================================================================
# RTL as plain Verilog
# ============================================================================
# Icarus 13 rejects parts of the RTL (default keys in unpacked array
# patterns, output arguments of functions, genvar-indexed array elements on
# output ports, members of packed structs in unpacked arrays), so Yosys
# elaborates it and writes it out unoptimized. An unknown mux select then
# gives X, and an unknown case selector takes the default as in the RTL.
# The bitwise muxes of indexed writes ($bwmux, which Icarus lacks) become
# gates (bwmuxmap).
liberty="$platform_lib/sg13g2_stdcell_$corner.lib"
models="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
    liberty+=" $sram_lib/${macro}_$corner.lib"
    models+=" $sram_models/$macro.v"
done

# shellcheck disable=SC2086
yosys -q -l "$work/convert.log" -p "read_liberty -lib $liberty; \
    read_slang --top otdoa_rx $rtl; hierarchy -check -top otdoa_rx; \
    proc; bwmuxmap; opt_clean; write_verilog -noattr $work/otdoa_rx.v" \
    > /dev/null 2>&1 || { tail -20 "$work/convert.log"; exit 1; }

# ============================================================================
# Build
# ============================================================================
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -s xstate_tb -o "$work/xstate.vvp" \
    "$bench" "$work/otdoa_rx.v" $models \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# ============================================================================
# Runs
# ============================================================================
status=0

vvp -n "$work/xstate.vvp" > "$work/normal.log" 2>&1 || true
grep '^xstate:' "$work/normal.log" || echo "xstate: FAIL no result line"
if ! grep -q '^xstate: PASS' "$work/normal.log"; then
    status=1
fi

# Without reset the registers start unknown, and the check must see it
if vvp -n "$work/xstate.vvp" +skip_reset > "$work/skip_reset.log" 2>&1; then
    echo "skip_reset: FAIL, the run passed without reset"
    status=1
elif grep -q '^xstate: FAIL' "$work/skip_reset.log"; then
    echo "skip_reset: failed as expected, $(grep -m1 '^xstate: FAIL' "$work/skip_reset.log")"
else
    echo "skip_reset: FAIL, the run stopped without a check result"
    status=1
fi

exit $status
