# ----------------------------------------------------------------------------
# spare_report.tcl : spare gates by unit, free or used
# ----------------------------------------------------------------------------
# Run as: DATABASE=file.odb [REPORT=out.txt] [REFERENCE=other.odb] openroad -exit -no_init scripts/spare_report.tcl
source flow/settings.tcl
source flow/spares.tcl

set failures 0
set report ""
proc line {text} {
    puts $text
    if {$::report ne ""} { puts $::report $text }
}
proc verdict {ok item detail} {
    line [format "%-5s %-32s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}
proc finish {} {
    line "$::failures failures"
    if {$::report ne ""} { close $::report }
    exit [expr {$::failures ? 1 : 0}]
}

if {[info exists ::env(REPORT)]} { set report [open $::env(REPORT) w] }
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
foreach file [list $database $reference] {
    if {$file ne "" && ![file readable $file]} {
        verdict 0 "database" "cannot read $file"
        finish
    }
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
line "spare gates of $database"

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc pin_nets {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
}
proc place_of {inst} {
    lassign [$inst getLocation] x y
    format "%s at (%s, %s) %s" [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]
}
proc has_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return 1 } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return 1 } }
    return 0
}

# ============================================================================
# Spares by unit and kind
# ============================================================================
set summary {}
foreach unit $spare_units {
    set spares [unit_spares $unit]
    line ""
    line $unit
    set kinds {}
    dict set summary $unit {}
    foreach spare $spares { dict lappend kinds [[$spare getMaster] getName] $spare }
    set used_count 0
    set removed_ties {}
    set tie_faults {}
    dict for {kind members} $kinds {
        set used 0
        line "  $kind"
        foreach spare $members {
            lassign [$spare getLocation] x y
            set free [spare_is_free $spare]
            line [format "    %-20s %-5s (%8s, %8s)" [$spare getName] [expr {$free ? "free" : "used"}] [um $x] [um $y]]

            # The clip ECO removes a tie with its last tied input, so a
            # missing tie fails only where an input is left undriven
            set undriven {}
            foreach iterm [$spare getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![has_driver $net])} {
                    lappend undriven [[$iterm getMTerm] getName]
                }
            }
            if {[spare_tie_net $spare] eq ""} {
                if {[llength $undriven]} {
                    lappend tie_faults "[$spare getName] tie missing, [join $undriven /] undriven"
                } else {
                    lappend removed_ties [$spare getName]
                }
            } elseif {[llength $undriven]} {
                lappend tie_faults "[$spare getName] [join $undriven /] undriven"
            }
            if {$free} continue
            incr used

            # Nets and loads of a used spare
            line "      pins   [join [lmap pair [pin_nets $spare] { join $pair = }]]"
            lassign [centre [$spare getBBox]] sx sy
            set loads {}
            set largest 0
            foreach iterm [$spare getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                set points {}
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    lappend points "[[$load getInst] getName]/[[$load getMTerm] getName]" [centre [[$load getInst] getBBox]]
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} continue
                    lappend points "port [$bterm getName]" [centre [$bterm getBBox]]
                }
                foreach {name point} $points {
                    lassign $point lx ly
                    set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
                    set largest [expr {max($largest, $distance)}]
                    lappend loads "$name [um $distance] um"
                }
            }
            if {[llength $loads]} {
                line "      loads  [join $loads {, }]"
                line "      largest distance [um $largest] um"
            } else {
                line "      loads  none"
            }
        }
        dict set summary $unit $kind [list [llength $members] $used]
        incr used_count $used
    }

    if {![llength $spares]} {
        verdict 0 "$unit: spare gates" "none"
        continue
    }
    verdict 1 "$unit: spare gates" "[llength $spares] gates, $used_count used, [expr {[llength $spares] - $used_count}] free"
    set detail "[expr {[llength $spares] - [llength $removed_ties]}] ties"
    if {[llength $removed_ties]} { append detail ", removed with the last tied input of [join $removed_ties {, }]" }
    if {[llength $tie_faults]} { set detail [join $tie_faults {; }] }
    verdict [expr {![llength $tie_faults]}] "$unit: ties" $detail
}

# ============================================================================
# Summary
# ============================================================================
line ""
line [format "%-12s %-16s %6s %6s %6s" unit kind total used free]
dict for {unit kinds} $summary {
    set unit_total 0
    set unit_used  0
    dict for {kind counts} $kinds {
        lassign $counts total used
        line [format "%-12s %-16s %6d %6d %6d" $unit $kind $total $used [expr {$total - $used}]]
        incr unit_total $total
        incr unit_used  $used
    }
    line [format "%-12s %-16s %6d %6d %6d" $unit all $unit_total $unit_used [expr {$unit_total - $unit_used}]]
}
line ""

# ============================================================================
# Spares used in the reference
# ============================================================================
# Each spare used in the reference keeps its master, place and the net of
# every pin, so that a later ECO is seen to leave an earlier one's spares.
if {$reference ne ""} {
    set reference_db [odb::dbDatabase_create]
    odb::read_db $reference_db $reference
    set reference_block [[$reference_db getChip] getBlock]
    line "spares used in $reference"
    foreach unit $spare_units {
        set spares [unit_spares $unit $reference_block]
        if {![llength $spares]} {
            verdict 0 "$unit: reference spares" "no spare gates in the reference"
            continue
        }
        set used 0
        set changes {}
        foreach old $spares {
            if {[spare_is_free $old]} continue
            set name [$old getName]
            set new [$block findInst $name]
            if {$new eq "NULL"} {
                lappend changes "$name removed"
                continue
            }
            if {[place_of $old] ne [place_of $new]} { lappend changes "$name was [place_of $old], is [place_of $new]" }
            set new_nets [dict create {*}[concat {*}[pin_nets $new]]]
            foreach pair [pin_nets $old] {
                lassign $pair pin net
                set now [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : "no pin"}]
                if {$now ne $net} { lappend changes "$name/$pin was $net, is $now" }
            }
            incr used
        }
        verdict [expr {![llength $changes]}] "$unit: reference spares" \
            [expr {[llength $changes] ? [join $changes {; }] : ($used ? "$used used, all kept" : "none used")}]
    }
}

finish
