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
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}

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
# Core clock trunk
# ============================================================================
# clk_core is carried by a trunk of our own to taps along the band between
# the capture rows, below the combiner row, and the tree builder makes only
# the local trees under the taps and the gates. The spine is a binary tree
# driven from its middle, so every tap sees the same buffers and wire.
proc clock_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc slow_latency {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set corners [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core]
    dict get $corners slow
}

set core      [$block getCoreArea]
set core_mid  [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $core_mid} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set spine_y [expr {($band_low + $band_high) / 2}]

set core_root  [[$block findBTerm clk_core] getNet]
set root_sinks {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal]} { lappend root_sinks $iterm }
}
set sink_xs [lmap iterm $root_sinks { lindex [pin_centre $iterm] 0 }]
set spine_low  [tcl::mathfunc::min {*}$sink_xs]
set spine_high [tcl::mathfunc::max {*}$sink_xs]

# Every trunk stage drives 300 um of wire and one or two buffers, which a
# buf_4 does within the slew limit. Its stages all switch in every cycle,
# and a buf_8 takes twice the buf_4's 37 fJ a cycle inside the cell.
set trunk_buffer  sg13g2_buf_4
set trunk_spacing [expr {300 * $dbu}]
set tap_width     [expr {300 * $dbu}]
set spine_levels  [expr {int(ceil(log(double($spine_high - $spine_low) / $tap_width) / log(2)))}]
set tap_count     [expr {1 << $spine_levels}]
set tap_pitch     [expr {double($spine_high - $spine_low) / $tap_count}]

# Sinks by tap
set tap_sinks [dict create]
foreach iterm $root_sinks x $sink_xs {
    set tap [expr {min($tap_count - 1, int(($x - $spine_low) / $tap_pitch))}]
    dict lappend tap_sinks $tap $iterm
}

set run_count 0
proc trunk_stage {net x y {prefix trunk}} {
    global block trunk_buffer run_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] ${prefix}_buffer_$run_count]
    set output [odb::dbNet_create $block ${prefix}_$run_count]
    incr run_count
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers every trunk_spacing from (x0, y0) to (x1, y1), the last one at the end
proc trunk_run {net x0 y0 x1 y1 {prefix trunk}} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $::trunk_spacing))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set net [trunk_stage $net [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $prefix]
    }
    return $net
}

# Node over taps first to last: returns {tap net} pairs below it
proc spine_node {net from_x first last} {
    global spine_low tap_pitch spine_y tap_sinks
    set has_sinks 0
    for {set tap $first} {$tap <= $last} {incr tap} {
        if {[dict exists $tap_sinks $tap]} { set has_sinks 1 }
    }
    if {!$has_sinks} { return {} }
    set x [expr {$spine_low + ($first + $last + 1) * $tap_pitch / 2}]
    set net [trunk_run $net $from_x $spine_y $x $spine_y]
    if {$first == $last} { return [list $first $net] }
    set middle [expr {($first + $last + 1) / 2}]
    concat [spine_node $net $x $first [expr {$middle - 1}]] [spine_node $net $x $middle $last]
}

set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set entry_x [expr {max($pin_x, [$core xMin])}]
set spine_x [expr {($spine_low + $spine_high) / 2}]

foreach iterm $root_sinks { $iterm disconnect }
set spine_start [trunk_run [trunk_stage $core_root $entry_x $pin_y] $entry_x $pin_y $entry_x $spine_y]
set taps [spine_node [trunk_run $spine_start $entry_x $spine_y $spine_x $spine_y] $spine_x 0 [expr {$tap_count - 1}]]
set tap_nets {}
dict for {tap net} $taps {
    foreach iterm [dict get $tap_sinks $tap] { $iterm connect $net }
    lappend tap_nets [$net getName]
}
set trunk_count $run_count
puts [format "core clock trunk: %d buffers, %d taps %.0f um apart at y %.0f um" \
          $trunk_count [llength $tap_nets] [expr {$tap_pitch / $dbu}] [expr {$spine_y / $dbu}]]

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks. Non-default rules are left off, because repair after the
# tree can stop on them (ODB-0445). Every net below a gate must be listed,
# or the tree builder leaves it unbuffered.
set tree_nets_listed $tap_nets
set pending [list [[$block findBTerm hclk] getNet] [[$block findBTerm clk_dm] getNet]]
foreach net [lmap name $tap_nets { $block findNet $name }] { lappend pending $net }
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] ni $tree_nets_listed} { lappend tree_nets_listed [$net getName] }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}

set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer    sg13g2_buf_8
set cts_cluster_size   8
set cts_cluster_width  60
set cts_buffer_spacing 200

clock_tree_synthesis \
    -clk_nets [join $tree_nets_listed] \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_width \
    -macro_clustering_size $cts_cluster_size \
    -macro_clustering_max_diameter $cts_cluster_width \
    -distance_between_buffers $cts_buffer_spacing \
    -apply_ndr none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock fanout
# ============================================================================
# The tree builder leaves a few small gated trees at up to 16 sinks, above
# the kit's fanout limit of 8 on clocks too. Their sinks are split into
# groups of 8, each behind a buffer of its own.
set tree_fanout_limit 8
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
# The tree builder hangs a few registers and gates straight on its upper
# nets, up to a millimetre from the driver. Such a pin saw 251 ps of clock slew at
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

# ============================================================================
# Clock buffer sizes
# ============================================================================
# The tree builder makes every buffer a buf_8, whatever it drives. Release
# 1.0's workload spent 7.2 mW in 2,343 clock buffers, most of them buf_8
# leaves with four to six registers. Each leaf buffer is set to the smallest
# size whose worst load pin stays within clock_slew_target (ns) at the slow
# corner. Every register has one leaf, so this adds about the same delay to
# each. Inner buffers keep the builder's buf_8, since a deep gated tree
# loses more than a shallow one on smaller buffers: sized to 0.12 ns, they
# took 729 balancing pads and 865 hold buffers, and the spread rose from
# 0.54 to 0.88 ns at placement.
set clock_sizes       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_target 0.18

proc clock_depth {inst} {
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set upper [$driver getInst]
        set input [expr {[clock_gate $upper] ? [$upper findITerm CLK] : [$upper findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
        incr depth
    }
    return $depth
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

proc size_clock_buffers {insts} {
    global clock_sizes clock_slew_target
    set order [lsort -integer -decreasing -index 1 [lmap inst $insts { list $inst [clock_depth $inst] }]]
    set changed 0
    foreach item $order {
        set inst [lindex $item 0]
        set original [[$inst getMaster] getName]
        set chosen [lindex $clock_sizes end]
        foreach size $clock_sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[worst_load_slew $inst] <= $clock_slew_target} {
                set chosen $size
                break
            }
        }
        if {[[$inst getMaster] getName] ne $chosen} { $inst swapMaster [[ord::get_db] findMaster $chosen] }
        if {$chosen ne $original} { incr changed }
    }
    return $changed
}

proc clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[regexp {^(trunk_buffer|clkbuf|delaybuf|sram_clock)_} $name]} { lappend found $inst }
    }
    return $found
}

# Buffers that drive registers or gates and no other buffer, but for the
# leaves of the units that the clip change adds flops to, which keep their
# drive. Gate leaves and far-sink buffers above the gates switch in every
# cycle: in run r23 36 of them were buf_8 beside one to five gates.
proc leaf_buffers {} {
    set found {}
    foreach inst [clock_buffers] {
        if {[string match trunk_* [$inst getName]]} continue
        set leaf 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf && ![keeps_drive $inst]} { lappend found $inst }
    }
    return $found
}

proc keeps_drive {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        foreach pattern $::leaf_merge_keep {
            if {[string match $pattern [[$iterm getInst] getName]]} { return 1 }
        }
    }
    return 0
}

proc size_report {label} {
    set counts [dict create]
    foreach inst [clock_buffers] { dict incr counts [[$inst getMaster] getName] }
    puts "$label: [lsort -stride 2 [dict get $counts]]"
}

# Sibling leaves under one driver are merged while their registers fit the
# fanout limit within leaf_merge_span (half-perimeter of the registers' box),
# since the builder's last split leaves 557 leaves of four registers. The
# capture writer, combiner and register file keep their leaves as built,
# with the free pins that the clip change's new flops take.
set leaf_merge_span [expr {120 * $dbu}]
set leaf_merge_keep {u_writer.* u_combiner.* u_regfile.*}

proc leaf_registers {inst} {
    set registers {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || [clock_gate [$iterm getInst]] ||
            [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { return {} }
        foreach pattern $::leaf_merge_keep {
            if {[string match $pattern [[$iterm getInst] getName]]} { return {} }
        }
        lappend registers $iterm
    }
    return $registers
}

proc pins_span {iterms} {
    set xs [lmap iterm $iterms { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [pin_centre $iterm] 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Nets are looked up by name, since a merge destroys the emptied leaf's net
set clock_net_names [lmap net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net getName
}]
set merged 0
foreach name $clock_net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} continue
        set registers [leaf_registers $inst]
        if {[llength $registers]} { lappend leaves [list $inst $registers] }
    }
    set leaves [lsort -integer -index 0 [lmap leaf $leaves { list [llength [lindex $leaf 1]] {*}$leaf }]]
    while {[llength $leaves] > 1} {
        set leaves [lassign $leaves smallest]
        lassign $smallest count inst registers
        set best ""
        foreach other $leaves {
            lassign $other other_count other_inst other_registers
            if {$count + $other_count > $tree_fanout_limit} continue
            set span [pins_span [concat $registers $other_registers]]
            if {$span <= $leaf_merge_span && ($best eq "" || $span < $best_span)} {
                set best $other
                set best_span $span
            }
        }
        if {$best eq ""} continue
        lassign $best other_count other_inst other_registers
        set target [[$other_inst findITerm X] getNet]
        set emptied [[$inst findITerm X] getNet]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $target
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $emptied
        set index [lsearch -exact $leaves $best]
        set leaves [lsort -integer -index 0 [lreplace $leaves $index $index \
            [list [expr {$count + $other_count}] $other_inst [concat $other_registers $registers]]]]
        incr merged
    }
}
puts "sibling leaves merged: $merged"

estimate_parasitics -placement
size_report "clock buffers before sizing"
puts "clock leaf buffers resized: [size_clock_buffers [leaf_buffers]]"

# Inner buffers above the gates switch in every cycle as well. They are set
# to buf_4 where their loads stay within clock_slew_target, but not smaller:
# sized down to buf_2 wherever the slew allowed, they shifted the gates below
# them so unevenly that the pads and hold buffers cost more than they saved
# (candidate e9 of run r23).
proc below_gate {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set upper [$driver getInst]
        if {[clock_gate $upper]} { return 1 }
        set net [[$upper findITerm A] getNet]
    }
    return 0
}

set leaves [leaf_buffers]
set halved 0
foreach inst [clock_buffers] {
    if {[regexp {^(trunk|sram_clock)_} [$inst getName]] || $inst in $leaves} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || [below_gate $inst] || [keeps_drive $inst]} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    if {[worst_load_slew $inst] > $clock_slew_target} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    } else {
        incr halved
    }
}
puts "inner clock buffers above the gates set to buf_4: $halved"
size_report "clock buffers after sizing"

# ============================================================================
# Branch balancing
# ============================================================================
# A branch is a gate with the registers behind it, or a register on a tap
# tree. The gates of wide units drive trees that are about 1.5 ns deeper
# than a tap's own, so branches that arrive late are fed from an earlier
# point of the trunk, and branches that still arrive early are delayed by
# buffers at their input, until every branch mean lies within
# balance_window of the median register. A few registers lie 2 mm from the
# rest of their unit, and the tree builder reaches them 0.8 ns late through
# a long unbuffered wire, so their leaf is fed by a run of its own from the
# first buffer below the gate, because the gate itself is a weak driver.
set balance_window 0.1e-9
set leaf_window    0.25e-9
set pad_buffer     sg13g2_buf_2
set pad_driver     sg13g2_buf_8
set pad_delays     {sg13g2_dlygate4sd3_1 0.60e-9 sg13g2_dlygate4sd2_1 0.31e-9 sg13g2_dlygate4sd1_1 0.23e-9}
set balance_rounds 3

# A gate whose enable keeps gate_pad_margin (ns) of setup slack beyond its
# chain's delay takes the chain below it, where it switches only while the
# gate is open. Its clock then arrives that much earlier than its enable.
set gate_pad_margin 1.0

proc branch_feed {iterm} {
    set feed $iterm
    set net [$iterm getNet]
    while {![string match trunk_* [$net getName]]} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[clock_gate $inst]} {
            set feed [$inst findITerm CLK]
            set net [$feed getNet]
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
    }
    return $feed
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pin -> slow arrival
proc register_arrivals {} {
    estimate_parasitics -placement
    set found [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        dict set found [sta::sta_to_db_pin $pin] [dict get $corners slow]
    }
    return $found
}

# Feed pin -> register clock pins behind it
proc branches_of {arrivals} {
    set found [dict create]
    foreach iterm [dict keys $arrivals] { dict lappend found [branch_feed $iterm] $iterm }
    return $found
}

# Clock buffers left without loads by a move, up to the first shared net.
# Trunk nets are kept while branches are still being moved onto them.
proc remove_unloaded {net {keep_trunk 1}} {
    while {[llength [$net getBTerms]] == 0} {
        if {$keep_trunk && [string match trunk_* [$net getName]]} return
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Delay of one trunk stage, from the pin to the last tap
set stage_inst  [$block findInst trunk_buffer_[expr {$trunk_count - 1}]]
set trunk_delay [slow_latency [pin_of [$stage_inst findITerm X]]]
set stage_count 0
while {[$stage_inst getName] ne "trunk_buffer_0"} {
    set stage_inst [[driver_of [[$stage_inst findITerm A] getNet]] getInst]
    incr stage_count
}
set trunk_delay [expr {$trunk_delay - [slow_latency [get_pins trunk_buffer_0/X]]}]
set stage_delay [expr {$trunk_delay / $stage_count}]

set arrivals [register_arrivals]
set target   [lindex [lsort -real [dict values $arrivals]] [expr {[dict size $arrivals] / 2}]]

# Late branches onto the trunk. Each takes the point with the shortest run
# that brings it within balance_window or earlier, since the pads that then
# delay it cost less than trunk buffers: in run r23, ten runs of up to seven
# buf_8 stages took 35 trunk buffers, each switching 18 uW in every cycle.
set trunk_points {}
foreach net [$block getNets] {
    if {![string match trunk_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver ne ""} { lappend trunk_points $net [pin_centre $driver] [slow_latency [pin_of $driver]] }
}
set fed 0
dict for {feed registers} [branches_of $arrivals] {
    set late [expr {[mean [lmap iterm $registers { dict get $arrivals $iterm }]] - $target}]
    if {$late <= $balance_window} continue
    set wanted [expr {[slow_latency [pin_of $feed]] - $late}]
    lassign [pin_centre $feed] x y
    set best ""
    foreach {net place point_arrival} $trunk_points {
        if {[llength [$net getITerms]] > $tree_fanout_limit} continue
        lassign $place point_x point_y
        set stages [expr {max(1, int(ceil((abs($x - $point_x) + abs($y - $point_y)) / $trunk_spacing)))}]
        set error [expr {$wanted - $point_arrival - $stages * $stage_delay}]
        if {$error < -$balance_window} {
            set cost [expr {1e6 - $error}]
        } else {
            set cost [expr {$stages + $error * 1e3}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best [list $net $point_x $point_y $stages]
            set best_cost $cost
        }
    }
    if {$best eq ""} continue
    lassign $best net point_x point_y stages
    puts [format "late branch %s/%s: %d registers, %.3f ns late, run of %d from %s" \
              [[$feed getInst] getName] [[$feed getMTerm] getName] [llength $registers] [expr {$late * 1e9}] $stages [$net getName]]
    set old [$feed getNet]
    set line [trunk_run $net $point_x $point_y $x $y]
    if {$line eq $net} { set line [trunk_stage $net $x $y] }
    $feed disconnect
    $feed connect $line
    remove_unloaded $old
    incr fed
}
foreach name [lsearch -all -inline [lmap net [$block getNets] { $net getName }] trunk_*] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unloaded $net 0 }
}
puts "late branches fed from the trunk: $fed"

# Late leaves from their gate
set arrivals [register_arrivals]
set redriven 0
dict for {feed registers} [branches_of $arrivals] {
    set gate [$feed getInst]
    if {![clock_gate $gate]} continue
    set branch_mean [mean [lmap iterm $registers { dict get $arrivals $iterm }]]
    set root ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set root [[$iterm getInst] findITerm X]
        }
    }
    if {$root eq ""} continue
    set root_arrival [slow_latency [pin_of $root]]
    lassign [pin_centre $root] root_x root_y
    set done {}
    foreach iterm $registers {
        if {[dict get $arrivals $iterm] < $branch_mean + $leaf_window} continue
        set leaf [driver_of [$iterm getNet]]
        if {$leaf eq "" || [clock_gate [$leaf getInst]] || [[$leaf getInst] getName] in $done} continue
        set input [[$leaf getInst] findITerm A]
        lassign [pin_centre $input] x y
        set stages [expr {max(1, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / $trunk_spacing)))}]
        if {$root_arrival + $stages * $stage_delay > [slow_latency [pin_of $input]] - $leaf_window} continue
        set old [$input getNet]
        set line [trunk_run [$root getNet] $root_x $root_y $x $y clkbuf_run]
        $input disconnect
        $input connect $line
        remove_unloaded $old
        lappend done [[$leaf getInst] getName]
        incr redriven
    }
}
puts "late leaves fed from their gate: $redriven"

# Early branches, then early leaves, behind chains of buffers. The first
# round counts 150 ps a buffer, and each later one the median gain that a
# buffer gave in the round before, so that no chain overshoots. The last
# buffer of a chain stands at the middle of its loads and is sized to them
# at the end of each round: a buf_2 there left 229 ps of clock slew at the
# typical corner on loads spread over the band (limit 150 ps).
# Delay cells stand in for runs of buffers: at the typical corner a
# dlygate4sd3_1 takes 42 fJ a cycle for about 0.38 ns, and the buf_2 pads
# that it replaces take 20 fJ for 0.08 ns each. pad_delays gives each delay
# cell's slow-corner delay in a chain.
proc pad_chain {loads count} {
    global dbu pad_buffer pad_driver pad_delays pad_step padded
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [pin_centre $iterm] load_x load_y
        set x [expr {$x + double($load_x) / $dbu / [llength $loads]}]
        set y [expr {$y + double($load_y) / $dbu / [llength $loads]}]
    }
    set pins [lmap iterm $loads { pin_of $iterm }]
    set stages [list]
    set remaining [expr {$count - 1}]
    foreach {cell delay} $pad_delays {
        set steps [expr {max(2, int(round($delay / $pad_step)))}]
        while {$remaining >= $steps} {
            lappend stages $cell
            incr remaining -$steps
        }
    }
    for {} {$remaining > 0} {incr remaining -1} { lappend stages $pad_buffer }
    lappend stages $pad_driver
    foreach cell $stages {
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name clkbuf_pad_$padded
        incr padded
    }
    lappend ::pad_drivers [[driver_of [[lindex $loads 0] getNet]] getInst]
}

set padded      0
set below_gates 0
set pad_drivers {}
set pad_step    0.15e-9
set chains   {}
for {set round 0} {$round <= $balance_rounds} {incr round} {
    set arrivals [register_arrivals]
    if {[llength $chains]} {
        set gains [lsort -real [lmap {registers count before} $chains {
            expr {([mean [lmap iterm $registers { dict get $arrivals $iterm }]] - $before) / $count}
        }]]
        set pad_step [expr {max(0.02e-9, [lindex $gains [expr {[llength $gains] / 2}]])}]
    }
    if {$round == $balance_rounds} break
    set chains {}

    set shift [dict create]
    set by_net [dict create]
    dict for {feed registers} [branches_of $arrivals] {
        set branch_mean [mean [lmap iterm $registers { dict get $arrivals $iterm }]]
        set count [expr {int(($target - $branch_mean) / $pad_step)}]
        if {$branch_mean >= $target - $balance_window || $count < 1} continue
        set gate [$feed getInst]
        if {[clock_gate $gate] &&
            [get_property [get_pins [$gate getName]/GATE] slack_max] > $count * $pad_step * 1e9 + $gate_pad_margin} {
            set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]
            pad_chain $loads $count
            incr below_gates
        } else {
            dict lappend by_net [list [[$feed getNet] getName] $count] $feed
        }
        foreach iterm $registers { dict set shift $iterm [expr {$count * $pad_step}] }
        lappend chains $registers $count $branch_mean
    }
    dict for {key feeds} $by_net {
        for {set first 0} {$first < [llength $feeds]} {incr first $tree_fanout_limit} {
            pad_chain [lrange $feeds $first [expr {$first + $tree_fanout_limit - 1}]] [lindex $key 1]
        }
    }

    set leaves [dict create]
    dict for {iterm latency} $arrivals {
        if {[dict exists $shift $iterm]} continue
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    dict for {net registers} $leaves {
        set leaf_mean [mean [lmap iterm $registers { dict get $arrivals $iterm }]]
        set count [expr {int(($target - $leaf_mean) / $pad_step)}]
        if {$leaf_mean >= $target - $balance_window || $count < 1} continue
        pad_chain $registers $count
        lappend chains $registers $count $leaf_mean
    }
    estimate_parasitics -placement
    size_clock_buffers [lmap inst $pad_drivers { if {[keeps_drive $inst]} continue; set inst }]
    set pad_drivers {}
    if {![llength $chains]} break
}
puts [format "early branches and leaves padded: %d cells, %.0f ps each, target %.3f ns, %d chains below a gate" \
          $padded [expr {$pad_step * 1e12}] [expr {$target * 1e9}] $below_gates]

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
# delay for the banks that came later. A gate's own output is no candidate:
# the combiner's gate, fed early from the trunk, matched best, and the three
# macro buffers on its weak output made every combiner register 1.4 ns late.
# Nor is another macro's run, which put the last combiner bank 0.67 ns late.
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

set neighbour_radius [expr {400 * $dbu}]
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
    set target [expr {$reference - $sram_early * 1e-9}]

    if {[lindex $source 0] eq "bterm"} {
        set root [[$block findBTerm [lindex $source 1]] getNet]
    } else {
        set root [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
    }

    # Candidates within 400 um of the clock pin, the search widened where
    # none comes within 0.15 ns of the target. Each counts with the trunk
    # stages of a run from its driver to the pin.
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
            if {!$near || $driver eq "" || [clock_gate [$driver getInst]]} continue
            if {[string match sram_clock_* [$net getName]]} continue
            lassign [pin_centre $driver] driver_x driver_y
            set stages [expr {max(1, int(ceil((abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $trunk_spacing)))}]
            set arrival [slow_latency [pin_of $driver]]
            set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best [list $net $driver_x $driver_y]
                set best_error $error
            }
        }
    }
    if {$best eq ""} { set best [list $root $pin_x $pin_y] }

    # A run of its own that ends in a buffer at the pin, because A_CLK
    # allows only 0.38 ns of slew at the fast corner
    lassign $best best driver_x driver_y
    set index [llength $sram_report]
    set leaf  [trunk_run $best $driver_x $driver_y $pin_x $pin_y sram_clock_$index]
    if {$leaf eq $best} { set leaf [trunk_stage $best $pin_x $pin_y sram_clock_$index] }
    $clock_iterm connect $leaf
    lappend sram_report [list $name [$best getName] $neighbours $count $reference [llength $readers] [llength $writers]]
}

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
    foreach pattern {trunk_buffer* clkbuf* clkload* delaybuf* sram_clock_*} {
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
