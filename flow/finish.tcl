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
# Pass 1 starts from the ECO stage, a later pass (FINISH_PASS) from the
# pass before it and that pass's extraction
set pass 1
if {[info exists ::env(FINISH_PASS)]} { set pass $::env(FINISH_PASS) }
read_db [expr {$pass == 1 ? "$build_dir/5_3_eco.odb" : "$build_dir/6_final.odb"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ============================================================================
# Last timing repair
# ============================================================================
# The ECO stage's reroute can take a few tens of picoseconds of hold back
# (bank 7's A_BM pins at -19 ps in trial r11, after the SRAM pin buffers).
# Timing is read here on extracted parasitics in functional mode. Setup
# misses are repaired, each endpoint that misses hold gets one delay cell at
# its pin, all signal nets are routed again and the result is extracted
# once more. With nothing to repair, the database passes through unchanged.
set_layer_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
source flow/eco_procs.tcl
source flow/pin_limits.tcl
# The ECO stage's SPEF of this very wiring is read back, because
# extract_parasitics drops the router's patches (16,687 Metal2 minimum-area
# markers in run r13), so nothing is extracted before the database is written.
set_case_analysis 0 [get_ports scan_en]
set spef_name [expr {$pass == 1 ? "eco_after" : "finish_after"}]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/${spef_name}_$corner.spef }
timing_line "before the last repair, pass $pass"

# The combiner's result registers, where the clip revision's saturation
# lands, keep 0.3 ns more setup margin than the rest (as clock uncertainty
# on their clock pins, for this stage's repair only). Run r25's base ended
# at +0.205 ns from u_combiner.select_bank[1] to result_word[47] and its
# clip revision met setup after one last round; run r26's passes left the
# same path at +0.005 ns.
set result_margin 0.3
if {![info exists ::uncertainty(clk_core)]} { error "constraints/func.sdc set no uncertainty(clk_core)" }
set result_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match *dfrbpq* [[$inst getMaster] getName]] &&
        [regexp {^u_combiner\.result_word\\\[} [$inst getName]]} {
        lappend result_clock_pins [get_pins [$inst getName]/CLK]
    }
}
if {[llength $result_clock_pins] != 48} { error "[llength $result_clock_pins] result word registers in u_combiner, not 48" }
set_clock_uncertainty -setup [expr {$::uncertainty(clk_core) + $result_margin}] $result_clock_pins
timing_line "with the result registers' margin, pass $pass"

# SRAM input pins keep a margin, because the reroute after the repair moves
# their hold by up to 0.1 ns: in run r24 bank 2's A_DIN[30] read -0.100 ns
# after a reroute that had left it unflagged.
# A later pass repairs only what its reroute moved close to a limit: in
# run r24 the reroute left a scan data pin at -0.3 ps and a register
# output at 300.4 fF.
# Every pass keeps 20 ps of hold, since the reroute after a pass's repair
# moves hold by about as much: in run r26 pass 2 sized two clock buffers
# up, and its reroute left u_profile.rd_data[3]/SCD at -26 ps; pass 3's
# reroute left a lane's operand_q[12]/D at -9 ps at the slow corner.
set macro_hold_margin [expr {$pass == 1 ? 0.1 : 0.05}]
set hold_margin       0.02
set limit_margin      [expr {$pass == 1 ? 30 : 10}]
set prefix            [expr {$pass == 1 ? "final" : "final${pass}"}]
# Paths from input ports keep 0.1 ns, because their input delay counts from
# a reference register that differs from sign-off's: in run r25 this stage
# took gen_capture_bank[7].u_bank.rd_data[0] (2.087 ns at the fast corner)
# and sign-off's report u_combiner.partial_a[2][14] (2.005 ns), and
# scan_in[2] to a scan data input read +0.057 ns here and -0.025 ns there.
# Such a miss counts as its slack less the margin.
set port_hold_margin 0.1
proc hold_misses {} {
    set misses {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max [expr {max($::macro_hold_margin, $::port_hold_margin)}]] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
                set slack [expr {$slack - $::port_hold_margin}]
            }
            set macro_pin 0
            set pins [get_pins -quiet $pin]
            if {[llength $pins]} { set macro_pin [[[[sta::sta_to_db_pin $pins] getInst] getMaster] isBlock] }
            if {$slack >= ($macro_pin ? $::macro_hold_margin : $::hold_margin)} continue
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
        }
    }
    return $misses
}

if {$pass > 1} { remove_fillers }
global_route -start_incremental
set before [snapshot]

# A clock buffer that the tree stage sized to its estimated load is sized
# up again, one step at a time, where a load pin of its net is over the
# limit after routing. In run r23 a buf_2 balancing pad drove 304 fF at
# 0.97 ns of slew to a combiner gate, and the read-add-write path missed
# setup by 6 ps.
set clock_slew_limit 0.20
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    return $worst
}
set upsized 0
foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} continue
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach size {sg13g2_buf_4 sg13g2_buf_8} {
        if {[worst_load_slew $net] <= $clock_slew_limit} break
        if {[[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4} ||
            [[$driver getMaster] getName] eq $size} continue
        $driver swapMaster [[ord::get_db] findMaster $size]
        incr upsized
    }
}
puts "clock buffers sized up: $upsized"

# Clock pins still over 200 ps at the slow corner (150 ps at typical in
# sign-off) get one buf_8 at the middle of the slow sinks of their net. In
# run r13 a buf_16 leaf drove four descrambler registers 290 um away, 275 ps
# at typical, and the ECO stage's buffer had gone beside the driver.
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_sinks [$iterm getNet] $iterm
    }
}
set clock_index 0
dict for {net sinks} $slow_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [pin_place $sink] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set pins [lmap sink $sinks { get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
        -buffer_name ${prefix}_clock_buffer_$clock_index
    puts "clock net [$net getName]: [llength $sinks] slow sinks buffered at $location"
    incr clock_index
}

# The clock changes above come before the repairs, which then see them. In
# run r24 the 13 buffers sized up after the hold repair moved the sweep's
# launch earlier, and bank 2's A_ADDR[2] missed hold by 0.110 ns.
set misses [hold_misses]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "hold misses in functional mode: %d, setup WNS %.3f ns" [dict size $misses] $setup_wns]

# Drivers within 30% of a capacitance or slew limit are buffered too,
# because the reroute after this repair changes the wires: run r13 ended
# with u_control.run_cell_id[7]/Q at 313 fF and scan_out_gate_4/X at 306 fF
# against 300 in sign-off's extraction, and run r15, with a margin of 15%,
# with u_control.run_cell_id[6]/Q at 315.8 fF.
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0.05 -max_utilization $repair_max_util -repair_tns $repair_tns
}
set index 0
dict for {name slack} $misses {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [pin_place $iterm] x y
    if {[[$inst getMaster] isBlock]} { set y [expr {$y + [channel_offset $inst] / 2}] }
    # A buf_1 adds about 40 ps at the fast corner, a delay cell several times that
    set cell [expr {$slack > -0.03 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name ${prefix}_hold_$index
    puts [format "hold %s %.3f ns: %s" $name $slack $cell]
    incr index
}
set changed [llength [changed_insts $before]]
puts "last repair, pass $pass: $changed cells new or changed"
set marker [open $report_dir/finish_pass_$pass.txt w]
puts $marker $changed
close $marker
if {$changed} {
    legalize_changed $before
    global_route -end_incremental
    reroute_signal_nets finish
    source flow/antenna_diodes.tcl
    incr changed [add_antenna_diodes [expr {$pass == 1 ? "finish" : "finish$pass"}]]
} elseif {$pass > 1} {
    # Nothing to repair: the pass before stands as written
    exit
} else {
    global_route -end_incremental
}
unset_case_analysis [get_ports scan_en]
unset_clock_uncertainty -setup $result_clock_pins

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

# ============================================================================
# Timing after the last repair
# ============================================================================
# Extracted only now, after every file is written
if {$changed} {
    set_case_analysis 0 [get_ports scan_en]
    extract_corners finish_after
    timing_line "after the last repair, pass $pass"
}
