# ----------------------------------------------------------------------------
# eco_procs.tcl : procedures shared by the ECO stages
# ----------------------------------------------------------------------------

# ============================================================================
# Extraction
# ============================================================================
source flow/rc_scale.tcl
define_process_corner -ext_model_index 0 nominal
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner {slow fast} {
        write_corner_spef $::build_dir/$name.spef $::build_dir/${name}_$corner.spef $corner
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
}

proc timing_line {label} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    puts [format "%-28s setup %8.3f ns   hold %8.3f ns" $label [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

# ============================================================================
# Changed cells
# ============================================================================
# Every instance's master and place, so that new, resized and moved cells
# can be found afterwards
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc changed_insts {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
    }
    return $changed
}

# Standard cells with no signal pin on a net. A repair that stops inside a
# move can leave one: in run r26 the clip ECO's first setup repair stopped
# on a global route (GRT-0703) and left the base's hold35175 with neither
# input nor output, which sign-off's structure check found undriven.
proc orphan_insts {} {
    set orphans {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set signal_pins 0
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            incr signal_pins
            if {[$iterm getNet] ne "NULL"} { incr connected }
        }
        if {$signal_pins > 0 && $connected == 0} { lappend orphans $inst }
    }
    return $orphans
}

# Cells unchanged since the snapshot are LOCKED, so that a legalization
# moves only new and changed cells; unlock_cells sets them PLACED again
proc lock_unchanged {before} {
    set movable [dict create]
    foreach inst [changed_insts $before] { dict set movable $inst 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Only new and changed cells may move, so that every other wire stays valid
proc legalize_changed {before} {
    set locked [lock_unchanged $before]
    global_connect
    detailed_placement
    unlock_cells $locked
    check_placement -verbose
}

# Cells of the snapshot that drive a clock net (the tree's buffers and
# inverters, and the clock gates) and have moved, changed master or gone.
# A change order on a built base keeps its clock tree as it was.
proc changed_clock_cells {before} {
    set changed {}
    dict for {name state} $before {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            if {[string match clkbuf_* $name] || [string match clkload* $name]} { lappend changed "$name (removed)" }
            continue
        }
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
        }
        if {!$drives_clock} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne $state} { lappend changed "$name ([join $state { }] -> [join $now { }])" }
    }
    return $changed
}

proc check_clock_cells {before stage} {
    set changed [changed_clock_cells $before]
    if {[llength $changed]} {
        error "$stage changed [llength $changed] clock cells of the base: [lrange $changed 0 4]"
    }
    puts "$stage: no clock cell of the base changed"
}

# ============================================================================
# Routing
# ============================================================================
# The router, reading the wires of a routed database again, decoded pin
# stubs as diagonal (DRT-1010) and counted half a million violations in the
# base's ECO stage of run 05, so the base's ECO and finish stages route
# every signal net again on the new global routes. The clip's steps route
# only the nets that they touch (flow/eco_route.tcl), which the router took
# with no violation left in run r27.
proc reroute_signal_nets {name} {
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $::report_dir/${name}_drc.rpt -droute_end_iter 40 -verbose 1

    if {[check_antennas -report_file $::report_dir/${name}_antennas.txt] > 0} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
        global_connect
        detailed_route -output_drc $::report_dir/${name}_drc.rpt -droute_end_iter 20 -verbose 1
        check_antennas -report_file $::report_dir/${name}_antennas.txt
    }
}
