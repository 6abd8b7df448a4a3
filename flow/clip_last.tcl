# ----------------------------------------------------------------------------
# clip_last.tcl : last repair of the clip ECO on extracted parasitics
# ----------------------------------------------------------------------------
# Run with BUILD_DIR set to the ECO revision's folder, BASE_DIR to the
# base's and ROUND to the round's number (1, 2, ...; flow/clip_rounds.sh runs them), each round in a session of its own. Round 1
# reads the routed ECO database 6_1_eco.odb and its extracted parasitics
# (clip_after_CORNER.spef), a later round the round before's 6_final.odb and
# clip_last_N_CORNER.spef; each reads the base's cells as they were read
# (6_1_base_cells.txt, from flow/clip_eco.tcl). Where the extracted timing
# misses, the round repairs, routes again and extracts; then it writes the
# revision's 6_final.odb, .def, .v, .sdc and .gds, traces the scan chains
# and counts the base cells changed.
source flow/settings.tcl
source flow/stream.tcl
set_thread_count $threads

set base_dir build/otdoa_rx
if {[info exists ::env(BASE_DIR)]} { set base_dir $::env(BASE_DIR) }

read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
set round 1
if {[info exists ::env(ROUND)]} { set round $::env(ROUND) }
if {![string is integer -strict $round] || $round < 1} { error "ROUND must be 1 or more" }
read_db [expr {$round == 1 ? "$build_dir/6_1_eco.odb" : "$build_dir/6_final.odb"}]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/eco_procs.tcl
source flow/eco_route.tcl
source flow/pin_limits.tcl
source flow/antenna_diodes.tcl

set eco_report [open $report_dir/clip_last.txt [expr {$round == 1 ? "w" : "a"}]]
proc note {line} {
    puts $line
    puts $::eco_report $line
    flush $::eco_report
}
proc esc {name} { string map {[ \\[ ] \\]} $name }
proc inst_of {name} {
    set inst [$::block findInst [esc $name]]
    if {$inst eq "NULL"} { error "no instance $name in the ECO database" }
    return $inst
}
proc is_buffer {inst} {
    regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}

set before [dict create]
set snapshot_file [open $build_dir/6_1_base_cells.txt]
while {[gets $snapshot_file line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $snapshot_file

set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# As in flow/clip_eco.tcl: the SDC after ::clock_tree_built, so that port
# budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/clip_func.sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
set_case_analysis 0 [get_ports scan_en]

# Extracted parasitics are read, never made, in this session, as in the
# base's finish stage: after extract_parasitics in the ECO's own session,
# repair estimated changed nets from stale global routes and stopped (runs
# r18a and r18b: RSZ-0074 on _025447_ at _076131_/Y), and estimating
# placement parasitics under read ones stops with EST-0104.
proc read_extracted {name} {
    foreach corner {slow fast} { read_spef -corner $corner $::build_dir/${name}_$corner.spef }
}
read_extracted [expr {$round == 1 ? "clip_after" : "clip_last_[expr {$round - 1}]"}]
timing_line "ECO, extracted"
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
note [format "last repair %d reads: setup %.3f ns, hold %.3f ns" $round $setup_wns $hold_wns]

proc write_files {} {
    check_clock_cells $::before clip_last
    write_db      $::build_dir/6_final.odb
    write_def     $::build_dir/6_final.def
    write_verilog $::build_dir/6_final.v
    write_sdc     $::build_dir/6_final.sdc
    write_layout_gds $::build_dir 6_final
}
# One round in this session, for the reason above: a second one runs in a
# session of its own (ROUND=2) on this one's extraction. A
# hold miss gets one cell at its pin, chosen by the miss, and only where the
# pin's own setup slack can carry that cell's delay at the slow corner.
proc hold_cell {hold setup} {
    if {$hold > -0.03} { set cell sg13g2_buf_1; set cost 0.15 } \
    elseif {$hold > -0.15} { set cell sg13g2_dlygate4sd1_1; set cost 0.45 } \
    else { set cell sg13g2_dlygate4sd3_1; set cost 0.9 }
    if {$setup < $cost + 0.05} { return "" }
    return $cell
}
# Round 1 repaired setup to +0.043 ns on its estimates, which read -0.088 ns
# once extracted (run r18): round 2 keeps a larger margin.
set setup_margin [expr {$round == 1 ? 0.1 : 0.2}]
# Paths from input ports keep 0.1 ns of hold, because their input delay
# counts from a reference register that differs from sign-off's: run r25's
# base read +0.057 ns in the flow and -0.025 ns in sign-off on scan_in[2]
# to a scan data input. Such a miss counts as its slack less the margin.
set port_hold_margin 0.1
set misses [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $port_hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
            set slack [expr {$slack - $port_hold_margin}]
        }
        if {$slack >= 0.0} continue
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
    }
}
set repaired 0
if {$setup_wns < 0 || [dict size $misses]} {
    set repaired 1
    remove_fillers
    global_route -start_incremental
    set before_last [snapshot]
    set nets_before_last [net_pins]
    repair_design -cap_margin 30 -slew_margin 30
    # Buffer removal is left out: the resizer stopped on signal 11 in its
    # unbuffer move in round 2 of run r23. Rebuffering builds each net's tree
    # from its global route, and in the same round it stopped (RSZ-0074) on a
    # net whose route reached one of its two loads, also with routes made
    # afresh. The repair then runs again without rebuffering.
    if {$setup_wns < 0} {
        set setup_options [list -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
                               -repair_tns $repair_tns -skip_buffer_removal]
        # A driver on a failing path whose output slews over 0.6 ns gets a
        # buf_4 beside it for all its loads. In run r25 an o21ai_1 and an
        # a221oi_1 of the stored-word select drove 98 and 44 fF of wire at
        # 1.47 and 0.87 ns, and rebuffering stopped on global routes
        # (RSZ-0074, RSZ-0075) with the path at -0.068 ns after round 2.
        set slow_index 0
        foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 \
                          -group_path_count 50 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.6} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                set loads {}
                foreach load [[$iterm getNet] getITerms] {
                    if {$load ne $iterm} { lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] }
                }
                if {![llength $loads]} continue
                lassign [pin_place $iterm] x y
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
                    -buffer_name clip_slow_${round}_$slow_index
                note [format "slow driver %s %.3f ns: sg13g2_buf_4 for %d loads" [get_full_name $pin] \
                          [get_property $pin slew_max] [llength $loads]]
                incr slow_index
            }
        }
        if {[catch {repair_timing {*}$setup_options} message]} {
            note "setup repair stopped ($message), again without rebuffering"
            repair_timing {*}$setup_options -skip_buffering
        }
        # As in flow/clip_eco.tcl: a cell that the stopped repair left with
        # no pin on a net is removed
        foreach inst [orphan_insts] {
            note "cell left unconnected by the repair, removed: [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
    }
    set index 0
    dict for {name slack} $misses {
        set pin [get_pins $name]
        set setup 10.0
        foreach path [find_timing_paths -path_delay max -scenes slow -to $pin] {
            set setup [expr {min($setup, [get_property $path slack])}]
        }
        set cell [hold_cell $slack $setup]
        if {$cell eq ""} {
            note [format "hold %s %.3f ns: left, setup slack %.3f ns" $name $slack $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_place $iterm] x y
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name clip_hold_${round}_$index
        note [format "hold %s %.3f ns (setup %.3f ns): %s" $name $slack $setup $cell]
        incr index
    }
    note "last repair, round $round: [llength [changed_insts $before_last]] cells new or changed"
    legalize_changed $before_last
    global_route -end_incremental
    reroute_touched_nets clip_last_$round $before_last $nets_before_last
    add_antenna_diodes clip_last_$round
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    write_files
    set_case_analysis 0 [get_ports scan_en]
    extract_corners clip_last_$round
    timing_line "after last repair $round, extracted"
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
    note [format "extracted after last repair %d: setup %.3f ns, hold %.3f ns" $round $setup_wns $hold_wns]
}

# Files: written after a repair, and here where none was needed
if {!$repaired} { write_files }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/clip_electrical.txt

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from its scan_in buffer to the AND at its scan_out,
# for the shift simulation of this revision; the clock column is the base's
set base_clocks [dict create]
set base_report [open $base_dir/reports/scan_chains.txt]
foreach line [split [read $base_report] "\n"] {
    if {[regexp {^([0-9]+)\s+(\S+)} $line -> index clock]} { dict set base_clocks $index $clock }
}
close $base_report
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [format "%-5s %-9s %6s %10s %9s  %-44s %s" chain clock length "wire (mm)" "hop (um)" first last]
set chained 0
foreach index [lsort -integer [dict keys $base_clocks]] {
    set net [[[inst_of "port_scan_in_$index"] findITerm X] getNet]
    set flops {}
    set gate_input [[inst_of scan_out_gate_$index] findITerm A]
    while 1 {
        # The next scan input, through the hold buffers that repair put on
        # the shift path
        set next ""
        set nets [list $net]
        set ended 0
        while {[llength $nets]} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {$iterm eq $gate_input} { set ended 1; continue }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    if {$next ne ""} { error "chain $index forks after [$net getName]" }
                    set next $inst
                } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq ""} break
        if {[llength $flops] > 20000} { error "chain $index does not end" }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} { error "chain $index does not end at scan_out_gate_$index" }
    puts $chain_report [format "%-5d %-9s %6d %10s %9s  %-44s %s" $index [dict get $base_clocks $index] \
        [llength $flops] - - [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} { incr scan_flops } }
puts $chain_report ""
puts $chain_report "scan flops: $scan_flops, in chains: $chained"
close $chain_report
if {$chained != $scan_flops} { error "$scan_flops scan flops, $chained in chains" }
note "scan chains traced: $chained flops"

# ============================================================================
# Counts
# ============================================================================
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
note "cells added $added, base cells resized $resized, moved $moved"

close $eco_report
