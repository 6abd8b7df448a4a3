# ----------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of a placed otdoa_rx
# ----------------------------------------------------------------------------
# Run as: [DATABASE=file.odb] [MODE=func] [SDC=file.sdc]
#         openroad -exit -no_init scripts/ci_checks.tcl
source flow/settings.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/3_place.odb"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set failures 0

proc verdict {ok item detail} {
    puts [format "%-5s %-6s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $::mode $item $detail]
    if {!$ok} { incr ::failures }
}

proc listing {text {lines 10}} {
    set text [string trim $text]
    if {$text eq ""} return
    foreach line [lrange [split $text "\n"] 0 [expr {$lines - 1}]] { puts "      $line" }
}

read_views
read_corner_libs slow
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================
# Every warning while the SDC is read counts as an error, above all a name
# that matches nothing, since OpenSTA drops such a constraint and goes on.
utl::redirectStringBegin
set read_error [catch { read_sdc $sdc } message]
set sdc_log [utl::redirectStringEnd]
set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {WARNING|ERROR}]
if {$read_error} { lappend warnings $message }
verdict [expr {[llength $warnings] == 0}] "sdc objects" "[llength $warnings] warnings reading $sdc"
listing [join $warnings "\n"]

# Untimed endpoints and unclocked registers
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [utl::redirectStringEnd]]
verdict [expr {$setup_log eq ""}] "constrained endpoints" \
    [expr {$setup_log eq "" ? "check_setup clean" : "check_setup reports"}]
listing $setup_log

if {$mode ne "func"} {
    puts "$failures failures"
    exit [expr {$failures ? 1 : 0}]
}

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend illegal "$name unplaced"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    } elseif {([$box xMin] - [$core xMin]) % round(0.48 * $dbu) != 0} {
        lappend illegal "$name off the site grid"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
            [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict [expr {[llength $illegal] == 0}] "macros" "[llength $macros] macros, [llength $illegal] illegal"
listing [join $illegal "\n"]

# Standard cells, against each other and the macros
set placement_error [catch { check_placement -verbose } message]
verdict [expr {!$placement_error}] "placement" \
    [expr {$placement_error ? $message : "check_placement clean"}]

# ============================================================================
# Supplies
# ============================================================================
foreach net {VDD VSS} {
    set grid_error [catch { check_power_grid -net $net } message]
    verdict [expr {!$grid_error}] "grid $net" \
        [expr {$grid_error ? $message : "every shape connected"}]
}

# Every supply pin of every instance on the net of its kind
set loose {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on\
                [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}
verdict [expr {[llength $loose] == 0}] "supply pins" "$pins pins, [llength $loose] not on VDD or VSS"
listing [join $loose "\n"]

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
