# ----------------------------------------------------------------------------
# antenna_diodes.tcl : diodes for the antenna violations that routing leaves
# ----------------------------------------------------------------------------
# Sourced after detailed routing in the same session. repair_antennas can
# leave a gate over the ratio after its rounds: in run r15 the finish stage's
# reroute left _042876_ at 211.86 on Metal4 against 200 at _095146_/A2, which
# sign-off's antenna check failed. Each violating pin gets a diode beside
# its cell, only the diodes move in legalisation, and only the nets that got
# a diode are routed again.
proc antenna_violating_pins {report} {
    set pins {}
    set pin ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst term]} { set pin [list $inst $term] }
        if {[string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $pins} { lappend pins $pin }
    }
    close $file
    return $pins
}

proc add_antenna_diodes {stage} {
    set report $::report_dir/${stage}_antennas_left.txt
    check_antennas -report_file $report
    set pins [antenna_violating_pins $report]
    puts "antenna pins left after routing in $stage: [llength $pins]"
    if {![llength $pins]} { return 0 }

    global_route -start_incremental
    set before [snapshot]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set nets {}
    set index 0
    foreach pin $pins {
        lassign $pin inst_name term_name
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna report names $inst_name, which is not in the database" }
        set net [[$inst findITerm $term_name] getNet]
        set diode [odb::dbInst_create $::block $master ${stage}_antenna_diode_$index]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        if {$net ni $nets} { lappend nets $net }
        puts "antenna diode ${stage}_antenna_diode_$index at $inst_name/$term_name on [$net getName]"
        incr index
    }
    legalize_changed $before
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::report_dir/${stage}_diode_drc.rpt -droute_end_iter 20 -verbose 1
    set left [check_antennas -report_file $::report_dir/${stage}_antennas_final.txt]
    puts "antenna violations after the diodes in $stage: $left"
    return $index
}
