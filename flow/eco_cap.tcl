# ----------------------------------------------------------------------------
# eco_cap.tcl : buffers on drivers near a limit, on the routed database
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
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_layer_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
source flow/eco_procs.tcl
source flow/eco_route.tcl
source flow/pin_limits.tcl

# ============================================================================
# Drivers near a limit
# ============================================================================
# The finish stage checks limits before its last reroute of every net, so a
# wire that the reroute lengthens is first seen by sign-off: run r29 ended
# with u_control.run_cell_id[10]/Q at 306.2 fF against 300. A driver over
# 90% of its capacitance or slew limit at the slow corner gets a buffer
# beside it for all its loads, found on the slow SPEF with its capacitance
# raised by 1 / 0.9, and only the nets touched are routed again.
# The finish stage's last extraction of these wires is read, because an
# extraction in this session leaves wires that the router then rejects as
# diagonal (DRT-1010).
set limit_share 0.9
set spef_name [expr {[file exists $build_dir/finish_after.spef] ? "finish_after" : "eco_after"}]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/${spef_name}_$corner.spef }
timing_line "before the load split"

dict set rc_scale margin [expr {[dict get $rc_scale slow] / $limit_share}]
write_corner_spef $build_dir/$spef_name.spef $build_dir/cap_before_margin.spef margin
read_spef -corner slow $build_dir/cap_before_margin.spef
set near [limit_violators $report_dir/eco_cap_near.txt]
read_spef -corner slow $build_dir/${spef_name}_slow.spef

remove_fillers
global_route -start_incremental
set before      [snapshot]
set nets_before [net_pins]
set fixes 0
foreach name $near {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    insert_buffer -buffer_cell $output_buffer -load_pins [input_loads $net] \
        -location [pin_place $iterm] -buffer_name cap_eco_$fixes -net_name cap_eco_net_$fixes
    puts "load split: $name"
    incr fixes
}
puts "drivers near a limit: [llength $near] pins listed, $fixes buffered"
if {$fixes == 0} {
    puts "nothing to change, the database stands as written"
    exit
}
legalize_changed $before
global_route -end_incremental
reroute_touched_nets cap_eco $before $nets_before

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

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

# ============================================================================
# Result
# ============================================================================
# Extracted after the files are written, as in the finish stage
extract_corners cap_after
timing_line "after the load split"
set left [limit_violators $report_dir/eco_cap_limits.txt]
puts "slew and capacitance violators left: [llength $left]"
if {[llength $left]} { error "eco_cap: limits still missed at [lrange $left 0 9]" }
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    error "eco_cap: timing missed after the load split"
}
