# ----------------------------------------------------------------------------
# cts.tcl : clock trees and timing repair of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design and parasitics
# ============================================================================
read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/3_scan.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_layer_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# scan_en is freed for repair, so that shift paths get hold buffers too.
# test_mode stays held: freed, it opens the reset bypass mux, whose path
# from rst_core_n counts from the mean clock arrival once the tree is built
# and fails its bound by about 4 ns.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# SRAM clock pins
# ============================================================================
# The macros leave the tree while it is built and are hung on it afterwards,
# on a branch that arrives earlier than their registers. The tree builder
# would otherwise balance them with the registers on a macro tree of its
# own, and their input hold (0.85 to 0.99 ns at the slow corner) would take
# about a thousand delay cells.
set sram_clock_pin A_CLK
set sram_early     0.5
set sram_sources   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        set source [list bterm [$bterm getName]]
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set source [list iterm [[$other getInst] getName] [[$other getMTerm] getName]]
        }
    }
    lappend sram_sources [$inst getName] $source
    $iterm disconnect
}
puts "SRAM clock pins off the tree: [expr {[llength $sram_sources] / 2}]"

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks. Trunk buffers every 200 um gave 0.2 ns less insertion and
# 0.16 ns less spread than every 100 um. Non-default rules are left off,
# because repair after the tree can stop on them (ODB-0445).
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_cluster_width  60
set cts_buffer_spacing 200

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_width \
    -distance_between_buffers $cts_buffer_spacing \
    -apply_ndr none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAMs on the tree
# ============================================================================
# Each macro is hung on the tree net, below its own root, whose driver
# arrives closest to 0.5 ns before the earliest register on its read and
# write paths, among nets with room under the fanout limit and a pin within
# 400 um of the macro's clock pin. These registers sit behind unit clock
# gates, so the mean of the registers around a macro (run r07) left capture
# bank 3 clocked 0.76 ns after its read registers, and its read path 0.65 ns
# short at sign-off. Timed from the read registers alone, the banks came
# 0.8 ns before the capture writer, and its mask net took 1.6 ns of hold
# delay for the banks that came later.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slow_latency {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set corners [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core]
    dict get $corners slow
}

proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

set register_latency [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set register_places {}
set register_arrival [dict create]
dict for {pin corners} $register_latency {
    set iterm [sta::sta_to_db_pin $pin]
    lappend register_places [pin_centre $iterm] [dict get $corners slow]
    dict set register_arrival [[$iterm getInst] getName] [dict get $corners slow]
}

# Registers reached from a macro's read data through buffers and logic
proc read_registers {inst} {
    global register_arrival
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set seen [dict create]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[dict exists $register_arrival [$sink getName]]} {
                    lappend found [$sink getName]
                    continue
                }
                if {[[$sink getMaster] isBlock]} continue
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

# Registers that reach a macro's inputs through buffers and logic
proc write_registers {inst} {
    global register_arrival
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen [dict create]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set source [$iterm getInst]
                if {[dict exists $register_arrival [$source getName]]} {
                    lappend found [$source getName]
                    continue
                }
                if {[[$source getMaster] isBlock]} continue
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

set neighbour_radius  [expr {400 * $dbu}]
set tree_fanout_limit 8
set sram_buffer       sg13g2_buf_8
set sram_buffer_delay 0.15
set sram_report {}
foreach {name source} $sram_sources {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm $sram_clock_pin]
    lassign [pin_centre $clock_iterm] pin_x pin_y

    set sum 0.0
    set count 0
    foreach {place latency} $register_places {
        lassign $place x y
        if {hypot($x - $pin_x, $y - $pin_y) <= $neighbour_radius} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    set neighbours [expr {$count ? $sum / $count : 0.0}]
    set readers [read_registers $inst]
    set writers [write_registers $inst]
    set reference $neighbours
    if {[llength $readers] || [llength $writers]} {
        set reference [tcl::mathfunc::min {*}[lmap register [concat $readers $writers] {
            dict get $register_arrival $register
        }]]
    }
    set target [expr {$reference - ($sram_early + $sram_buffer_delay) * 1e-9}]

    if {[lindex $source 0] eq "bterm"} {
        set root [[$block findBTerm [lindex $source 1]] getNet]
    } else {
        set root [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
    }

    # Candidates within 400 um of the clock pin, the search widened where
    # none comes within 0.15 ns of the target
    set best ""
    set best_error 1.0
    for {set radius [expr {400 * $dbu}]} {$best_error > 0.15e-9 && $radius < 5000 * $dbu} {set radius [expr {2 * $radius}]} {
        foreach net [tree_nets $root] {
            set sinks [expr {[llength [$net getITerms]] - 1}]
            if {$sinks >= $tree_fanout_limit} continue
            set driver ""
            set near 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
                lassign [pin_centre $iterm] x y
                if {hypot($x - $pin_x, $y - $pin_y) <= $radius} { set near 1 }
            }
            if {!$near || $driver eq ""} continue
            set arrival [slow_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
            set error [expr {abs($arrival - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
    }
    if {$best eq ""} { set best $root }

    # A buffer of its own at the pin, because the chosen net can end far
    # from the macro, and A_CLK allows only 0.38 ns of slew at the fast
    # corner
    set index  [llength $sram_report]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$index]
    set leaf   [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    $clock_iterm connect $leaf
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_report [list $name [$best getName] $neighbours $count $reference [llength $readers] [llength $writers]]
}

# ============================================================================
# Clock fanout
# ============================================================================
# The tree builder leaves a few small gated trees at up to 16 sinks, above
# the kit's fanout limit of 8 on clocks too. Their sinks are split into
# groups of 8, each behind a buffer of its own.
estimate_parasitics -placement
set split_nets 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= $tree_fanout_limit} continue
    set driver_name [[$driver getInst] getName]
    if {![string match clkbuf_* $driver_name] && ![string match delaybuf_* $driver_name]} continue
    set group_index 0
    for {set first 0} {$first < [llength $loads]} {incr first $tree_fanout_limit} {
        set group [lrange $loads $first [expr {$first + $tree_fanout_limit - 1}]]
        set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -buffer_name clkbuf_split_${split_nets}_$group_index
        incr group_index
    }
    incr split_nets
}
puts "clock nets split under the fanout limit: $split_nets"

# ============================================================================
# Far clock sinks
# ============================================================================
# The tree builder hangs a few registers and gates straight on trunk nets,
# up to a millimetre from the driver. Such a pin saw 251 ps of clock slew at
# the typical corner in run r07 (limit 150 ps), which upsizing the driver did
# not cure. Sinks more than 300 um from their driver get a buffer beside
# them, shared by the sinks within 60 um.
set far_distance [expr {300 * $dbu}]
set near_distance [expr {60 * $dbu}]
set far_groups 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lassign [pin_centre $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} { lappend far [list $iterm $x $y] }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink iterm x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $near_distance && [llength $group] < $tree_fanout_limit} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set pins [lmap sink $group { set iterm [lindex $sink 0]; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location [list [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}]] \
            -buffer_name clkbuf_far_$far_groups
        incr far_groups
        set far $rest
    }
}
puts "far clock sink groups buffered: $far_groups"

estimate_parasitics -placement
set early [open $report_dir/cts_sram_clock.txt w]
puts $early "SRAM clock against the earliest register on its read and write paths,"
puts $early "slow corner, placement parasitics"
puts $early ""
puts $early [format "%-44s %-30s %8s %8s %8s %8s %8s %5s %5s" macro "tree net" "SRAM ns" "read ns" "write ns" \
                 "early ns" "near ns" read write]
proc earliest {registers} {
    if {![llength $registers]} { return 0.0 }
    tcl::mathfunc::min {*}[lmap register $registers { slow_latency [get_pins $register/CLK] }]
}
foreach row $sram_report {
    lassign $row name net neighbours count reference readers writers
    set inst    [$block findInst $name]
    set latency [slow_latency [get_pins $name/$sram_clock_pin]]
    set read    [earliest [read_registers $inst]]
    set write   [earliest [write_registers $inst]]
    puts $early [format "%-44s %-30s %8.3f %8.3f %8.3f %8.3f %8.3f %5d %5d" $name $net [expr {$latency * 1e9}] \
                     [expr {$read * 1e9}] [expr {$write * 1e9}] [expr {(min($read, $write) - $latency) * 1e9}] \
                     [expr {$neighbours * 1e9}] $readers $writers]
}
close $early

# ============================================================================
# Constraints after the tree
# ============================================================================
# Port budgets now count from the propagated mean arrival at each corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -setup -scenes slow -digits 3 > $report_dir/cts_skew.txt
report_clock_skew -hold  -scenes fast -digits 3 >> $report_dir/cts_skew.txt
report_clock_latency -scenes slow -digits 3 > $report_dir/cts_latency.txt
report_clock_latency -scenes fast -digits 3 >> $report_dir/cts_latency.txt

# ============================================================================
# Timing repair
# ============================================================================
# Setup keeps a margin for global routing, which reads about 0.6 ns worse
# than placement parasitics here. Hold is repaired at both corners with a
# small margin over the SDC's uncertainty.
set cts_setup_margin 0.3
set cts_hold_margin  0.05

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_max_util \
    -repair_tns $repair_tns
repair_timing -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin \
    -max_utilization $repair_max_util

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

proc slacks {paths} {
    lmap path $paths { get_property $path slack }
}

proc worst_and_total {side corner} {
    set worst [tcl::mathfunc::min {*}[slacks [find_timing_paths -path_delay $side -scenes $corner]]]
    set total 0.0
    set count 0
    foreach slack [slacks [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                               -endpoint_path_count 1 -slack_max 0.0]] {
        set total [expr {$total + $slack}]
        incr count
    }
    list $worst $total $count
}

set summary [open $report_dir/cts_timing.txt w]
puts $summary "func mode after the clock tree, placement parasitics, propagated clocks"
puts $summary ""
puts $summary [format "%-32s %10s %10s %10s" item WNS TNS endpoints]
foreach side {max min} {
    foreach corner {slow fast} {
        lassign [worst_and_total $side $corner] worst total count
        puts $summary [format "%-32s %10.3f %10.3f %10d" \
                           "[expr {$side eq "max" ? "setup" : "hold"}], $corner (ns)" $worst $total $count]
    }
}
puts $summary ""

# Register arrival spread by clock, from the same latencies as the port budgets
puts $summary [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner registers "min ns" "mean ns" "max ns" "spread"]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
        set values [lmap {pin corners} $pins { dict get $corners $corner }]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
        puts $summary [format "%-10s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
                           [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
}
puts $summary ""

set buffers 0
set holds 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern {clkbuf* clkload* delaybuf* sram_clock_buffer*} {
        if {[string match $pattern $name]} { incr buffers }
    }
    if {[string match hold* $name]} { incr holds }
}
puts $summary [format "%-32s %10d" "clock tree cells" $buffers]
puts $summary [format "%-32s %10d" "hold buffers" $holds]
puts $summary [format "%-32s %10d" "instances" [llength [$block getInsts]]]
close $summary

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $report_dir/cts_hold_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 >> $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/cts_electrical.txt
report_design_area

write_db $build_dir/4_cts.odb
