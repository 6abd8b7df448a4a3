# ----------------------------------------------------------------------------
# eco_route.tcl : routing of only the nets that a clip ECO step touched
# ----------------------------------------------------------------------------
# Sourced by flow/clip_eco.tcl and flow/clip_last.tcl after
# flow/eco_procs.tcl (snapshot, changed_insts).
#
# Until run r26b every clip step destroyed the wires of every signal net and
# routed the whole block again (reroute_signal_nets), so each step moved the
# slack of paths that it had not touched: run r26b's round 2 read -0.041 ns
# of setup and left -0.264 ns, and run r25's round 3 went from -0.068 to
# -0.115 ns. Here only the nets whose pins changed keep no wire: nets of new,
# resized or moved cells, and nets that gained or lost a pin. The router
# keeps every other wire as it is. On run r26b's clip database, five buffers
# inserted this way routed in 450 s at 4 threads with no violation left
# (trial tcl of run r27, not committed).

# Each signal net's pins, as "instance/terminal" and "PIN/port", sorted
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] { lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        foreach bterm [$net getBTerms] { lappend list "PIN/[$bterm getName]" }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# The nets to route again, against the cell and net snapshots taken when
# the step began
proc touched_nets {cells_before nets_before} {
    set touched [dict create]
    foreach inst [changed_insts $cells_before] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name [$::block findNet $name]
        }
    }
    return [dict values $touched]
}

proc reroute_touched_nets {name cells_before nets_before} {
    set nets [touched_nets $cells_before $nets_before]
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "$name: [llength $nets] nets touched, $destroyed wires removed, routed again"
    if {[info exists ::eco_report]} {
        puts $::eco_report "$name: [llength $nets] nets touched, $destroyed wires removed, routed again"
        flush $::eco_report
    }
    detailed_route -output_drc $::report_dir/${name}_drc.rpt -droute_end_iter 40 -verbose 1

    if {[check_antennas -report_file $::report_dir/${name}_antennas.txt] > 0} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
        global_connect
        detailed_route -output_drc $::report_dir/${name}_drc.rpt -droute_end_iter 20 -verbose 1
        check_antennas -report_file $::report_dir/${name}_antennas.txt
    }
    # Every signal net with a driver and a load must have a wire now
    set unrouted {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend unrouted [$net getName]
    }
    if {[llength $unrouted]} {
        error "$name: [llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
    }
    return [llength $nets]
}
