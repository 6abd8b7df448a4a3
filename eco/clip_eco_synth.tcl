# ----------------------------------------------------------------------------
# clip_eco_synth.tcl : kit cells of the clip ECO logic (eco/clip_eco.sv)
# ----------------------------------------------------------------------------
# Run as: yosys -c eco/clip_eco_synth.tcl, with BUILD_DIR set to the ECO
# revision's build folder. Writes clip_eco.json for flow/clip_eco.tcl and a
# Verilog copy for reading. The new registers are instantiated kit cells in
# the source and pass through unchanged; the rest is mapped with the flow's
# dont-use list and tie cells.
yosys -import
source flow/settings.tcl

set libs     [corner_libs $synth_corner]
set cell_lib [lindex $libs 0]
read_liberty -lib $cell_lib
read_verilog -sv eco/clip_eco.sv
hierarchy -check -top clip_eco
synth -top clip_eco -flatten

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
setundef -zero
abc -liberty $cell_lib {*}$dont_use -D $synth_period_ps
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $report_dir/clip_eco_stat.txt stat -liberty $cell_lib
check -assert
write_json    $build_dir/clip_eco.json
write_verilog -noattr $build_dir/clip_eco.v
