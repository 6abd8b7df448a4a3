#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_occasion_combiner.sh : combiner unit bench on the patched copy
# ----------------------------------------------------------------------------
# Run from the repository after eco/apply.sh. RTL_DIR names the patched
# copy's RTL (default the release 1.1 clip revision's), WORK_DIR the build.
set -euo pipefail
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-build/eco/rtl/rtl}
work=${WORK_DIR:-build/eco_combiner_tb}
verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --Mdir $work --top-module occasion_combiner_tb -o bench eco/tb/occasion_combiner_tb.sv eco/tb/sg13g2_slgcp_1.sv $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rtl/clock_gate.sv $rtl/sram_256x48.sv $rtl/occasion_combiner.sv > $work.log 2>&1 && $work/bench
