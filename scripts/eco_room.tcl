# ----------------------------------------------------------------------------
# eco_room.tcl : room and clock fanout kept for the clip change
# ----------------------------------------------------------------------------
# Run as: [DATABASE=file.odb] [EXTRA_FLOPS=n] openroad -exit -no_init scripts/eco_room.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

# ============================================================================
# Needs of the change
# ============================================================================
# New flops of eco/clip_count.txt, and the base register whose clock each
# unit's new flops share (as in flow/clip_eco.tcl)
# unit           flops  reference register
set new_flops {
    u_writer     7
    u_combiner   2
    u_regfile    6
}
set reference {
    u_writer     u_writer.armed
    u_combiner   u_combiner.result_word[47]
    u_regfile    u_regfile.done_flag
}
set fanout_limit 8

# ============================================================================
# Rooms, spares and leaves
# ============================================================================
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc is_buffer {inst} { regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName] }
proc is_register {inst} { string match *dfrbpq* [[$inst getMaster] getName] }
proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([net_driver $net] ne "" ? 1 : 0)}
}
# Leaves of a clock root reached through buffers only that clock registers
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} { set has_register 1 }
            if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} { lappend queue [[$inst findITerm X] getNet] }
        }
        if {$has_register} { lappend leaves $net }
    }
    return $leaves
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach unit $spare_units {
    set name [string map {u_ ""} $unit]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match "spare_${name}_*" [$inst getName]] && ![string match *_tie [$inst getName]]} {
            lappend spares $inst
        }
    }
    verdict [expr {[llength $spares] > 0}] "$unit: spare gates" "[llength $spares] gates"
    if {![llength $spares]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $spares {
        lassign [centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set spares_x [expr {$sum_x / [llength $spares]}]
    set spares_y [expr {$sum_y / [llength $spares]}]

    # The room is the hard blockage nearest the spares, within 100 um
    set room ""
    set best 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lassign [centre $box] x y
        set distance [expr {abs($x - $spares_x) + abs($y - $spares_y)}]
        if {$distance <= 100 * $dbu && ($room eq "" || $distance < $best)} {
            set room $box
            set best $distance
        }
    }
    lassign [dict get $spare_room $unit] width height
    if {$room eq ""} {
        verdict 0 "$unit: free sites" "no blockage within 100 um of the spares"
    } else {
        set area [expr {[$room getDX] * double([$room getDY]) / ($dbu * $dbu)}]
        verdict [expr {abs($area - $width * $height) < 1.0}] "$unit: free sites" \
            [format "%.2f x %.2f um, %.0f um2" [expr {[$room getDX] / double($dbu)}] [expr {[$room getDY] / double($dbu)}] $area]
    }

    # Free pins on the clock nets that a new flop of the unit may join: the
    # leaves of registers under the reference register's clock root (the
    # first clock-gate output or port above it), and the buffer-only nets
    # one level above them. Nets that clock only clock gates, and leaves of
    # other gates, are not counted: a flop there would have another enable
    # or arrive about 0.5 ns early (run r16). Run r14's version counted every
    # leaf within 150 um of the room, gate levels and other gates' leaves
    # too, and gave 52 free pins at the register file where 4 were usable.
    set ref [$block findInst [string map {[ \\[ ] \\]} [dict get $reference $unit]]]
    if {$ref eq "NULL"} {
        verdict 0 "$unit: clock fanout" "no reference register [dict get $reference $unit]"
        continue
    }
    set root [[$ref findITerm CLK] getNet]
    while 1 {
        set driver [net_driver $root]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set leaves [register_leaves $root]
    set nets $leaves
    foreach leaf $leaves {
        set driver [net_driver $leaf]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent in $nets} continue
        set only_buffers 1
        foreach iterm [$parent getITerms] {
            if {![$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} { set only_buffers 0 }
        }
        if {$only_buffers} { lappend nets $parent }
    }
    set free 0
    foreach net $nets { incr free [expr {max(0, $fanout_limit - [load_count $net])}] }
    # EXTRA_FLOPS adds to every need, to see the item fail
    set needed [expr {[dict get $new_flops $unit] + ([info exists ::env(EXTRA_FLOPS)] ? $::env(EXTRA_FLOPS) : 0)}]
    verdict [expr {$free >= $needed}] "$unit: clock fanout" \
        "$free free pins on [llength $leaves] register leaves of [$root getName] and [expr {[llength $nets] - [llength $leaves]}] nets above them, $needed new flops"
}

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
