# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, netlist and GDS of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design
# ============================================================================
read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Plain fill only. The kit's decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ============================================================================
# Final reports
# ============================================================================
set_layer_parasitics
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/final_electrical.txt
check_antennas -report_file $report_dir/final_antennas.txt
report_design_area

# ============================================================================
# Database and netlist
# ============================================================================
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

# ============================================================================
# GDS
# ============================================================================
# The layer map puts pin shapes on datatype 2 and their labels on 25. The
# .lyt names its LEFs by absolute path: relative ones count from the DEF's
# folder, and a GDS streamed from elsewhere then loses its vias with only a
# warning.
set layout_tech $build_dir/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output $layout_tech \
    --lef-files $tech_lef $cell_lef {*}[macro_lefs] \
    --reference-dir $build_dir \
    --map-files $platform_dir/sg13g2.map

set cell_gds [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
    lappend cell_gds [kit_view $master gds]
}

# The SRAM GDS leaves some bit-cell wrappers empty by design
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
    -rd design_name=$design_name \
    -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$layout_tech \
    -rd layer_map=$platform_dir/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr
