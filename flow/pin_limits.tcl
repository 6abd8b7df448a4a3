# ----------------------------------------------------------------------------
# pin_limits.tcl : SRAM pin limits that repair_design leaves
# ----------------------------------------------------------------------------
# repair_design holds drivers to their own limits, but not the SRAMs' input
# slew limit, nor the capacitance limit of an SRAM output or of some long
# nets. Each such SRAM input gets a buffer of its own 25 um into the
# channel, and each such driver a strong buffer beside it for all its loads.

proc pin_violations {report} {
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits > $report
    set found {}
    set kind ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "max slew*" $line]} { set kind slew }
        if {[string match "max capacitance*" $line]} { set kind capacitance }
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
            if {[list $kind $pin] ni $found} { lappend found [list $kind $pin] }
        }
    }
    close $file
    return $found
}

proc pin_place {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The buffer goes into the channel below a macro, or above a mirrored one
proc channel_offset {inst} {
    expr {[$inst getOrient] eq "MX" ? 25.0 : -25.0}
}

proc repair_pin_limits {report prefix} {
    set fixes 0
    foreach violation [pin_violations $report] {
        lassign $violation kind name
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        lassign [pin_place $iterm] x y
        if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                -location [list $x [expr {$y + [channel_offset $inst]}]] -buffer_name ${prefix}_$fixes
        } elseif {[$iterm isOutputSignal]} {
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] }
            }
            if {[[$inst getMaster] isBlock]} {
                set y [expr {$y + [channel_offset $inst]}]
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
                -buffer_name ${prefix}_$fixes
        } else {
            continue
        }
        incr fixes
    }
    return $fixes
}
