# ----------------------------------------------------------------------------
# clock_report.tcl : clock arrival spread and utilization of a database
# ----------------------------------------------------------------------------
# Run from the repository root as:
#   DATABASE=file.odb [SPEF_SLOW=file SPEF_FAST=file] [REPORT=file] [SDC=file]
#   [MAX_SPREAD_NS=1.0] [MAX_UTIL_PCT=70] openroad -exit -no_init scripts/clock_report.tcl
source flow/settings.tcl
set_thread_count 2

set failures 0

proc check {passed text} {
    if {$passed} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc stop {text} {
    check 0 $text
    exit 1
}

# ============================================================================
# Design
# ============================================================================
read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}

if {![info exists ::env(DATABASE)]} { stop "DATABASE is not set" }
if {[catch {read_db $::env(DATABASE)} message]} { stop "read_db $::env(DATABASE): $message" }

set ::clock_tree_built 1
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
if {[catch {read_sdc $sdc_file} message]} { stop "read_sdc $sdc_file: $message" }
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Parasitics
# ============================================================================
set_layer_parasitics

if {[info exists ::env(SPEF_SLOW)] || [info exists ::env(SPEF_FAST)]} {
    foreach corner {slow fast} {
        set variable SPEF_[string toupper $corner]
        if {![info exists ::env($variable)]} { stop "$variable is not set, both corners need a SPEF" }
        if {[catch {read_spef -corner $corner $::env($variable)} message]} {
            stop "read_spef $::env($variable): $message"
        }
    }
    set parasitics "extracted ($::env(SPEF_SLOW), $::env(SPEF_FAST))"
    set from_spef 1
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    # A detailed-routed database is extracted with the platform's OpenRCX
    # rules, the same at both corners (they hold one nominal corner)
    if {$routed} {
        define_process_corner -ext_model_index 0 nominal
        if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
            stop "extract_parasitics: $message"
        }
        set parasitics "extracted by OpenRCX, nominal rules"
    } elseif {[grt::have_routes]} {
        if {[catch {estimate_parasitics -global_routing} message]} {
            stop "estimate_parasitics -global_routing: $message"
        }
        set parasitics "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
puts "parasitics: $parasitics"

# Clock nets, from each clock port through buffers, inverters and gates
set clock_nets [dict create]
set pending [lmap port {clk_core hclk clk_dm} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
}

# A SPEF that misses a clock net leaves its arrival an estimate, so the
# figures from it are refused
if {[info exists from_spef]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing [dict create]
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { dict set missing [$net getName] 1 }
    }
    if {[dict size $missing]} {
        stop "[dict size $missing] of [dict size $clock_nets] clock nets without parasitics in the SPEF"
    }
    puts "clock nets annotated from the SPEF: [dict size $clock_nets]"
}

# ============================================================================
# Clock arrival
# ============================================================================
# Late arrival of the rising clock edge at each clock pin, per corner, read
# from the path tags, because pin properties give only the worst corner.
sta::find_timing

# corner -> list of arrivals (ns) of the rising edge of clock at the pins
proc rise_arrivals {pins clock} {
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
            if {$name ne $clock} continue
            dict lappend found $corner [expr {[$path arrival] * 1e9}]
        }
        $paths finish
    }
    return $found
}

# pins, lowest, mean, highest, spread
proc statistics {values} {
    if {[llength $values] == 0} { return {0 - - - -} }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    set lowest  [lindex $sorted 0]
    set highest [lindex $sorted end]
    return [list [llength $sorted] $lowest [expr {$sum / [llength $sorted]}] $highest \
                 [expr {$highest - $lowest}]]
}

set table [format "%-10s %-7s %-9s %7s %9s %9s %9s %11s" \
               clock corner pins count "min (ns)" "mean (ns)" "max (ns)" "spread (ns)"]
set results {}

foreach clock {clk_core hclk clk_dm} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        check 0 "$clock: no such clock"
        continue
    }

    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }

    set groups [list registers $registers]
    if {$clock eq "clk_core"} { lappend groups srams $srams }
    foreach {group pins} $groups {
        set arrivals [rise_arrivals $pins $clock]
        foreach corner {slow fast} {
            set values {}
            if {[dict exists $arrivals $corner]} { set values [dict get $arrivals $corner] }
            set figures [statistics $values]
            dict set results $clock $group $corner [concat [llength $pins] $figures]
            lassign $figures count lowest mean highest spread
            if {$count == 0} {
                append table "\n" [format "%-10s %-7s %-9s %7d %9s %9s %9s %11s" \
                                      $clock $corner $group [llength $pins] - - - -]
            } else {
                append table "\n" [format "%-10s %-7s %-9s %7d %9.3f %9.3f %9.3f %11.3f" \
                                      $clock $corner $group [llength $pins] $lowest $mean $highest $spread]
            }
        }
    }
}

# ============================================================================
# Utilization
# ============================================================================
# Fill and decap cells are left out, antenna diodes and spare cells count
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    if {[string match sg13g2_decap_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

append table "\n\n" [format "%-26s %12.1f um2" "standard cells" $cell_area]
append table "\n"   [format "%-26s %12.1f um2" "macros" $macro_area]
append table "\n"   [format "%-26s %12.1f um2" "core" $core_area]
append table "\n"   [format "%-26s %12.2f %%" "utilization" $utilization]

puts "\nArrival of the rising clock edge (late, $parasitics)\n"
puts $table
puts ""

if {[info exists ::env(REPORT)]} {
    set report [open $::env(REPORT) w]
    puts $report "Arrival of the rising clock edge (late, $parasitics)\n"
    puts $report $table
    close $report
}

# ============================================================================
# Limits
# ============================================================================
set max_spread 1.0
if {[info exists ::env(MAX_SPREAD_NS)]} { set max_spread $::env(MAX_SPREAD_NS) }
set max_util 70.0
if {[info exists ::env(MAX_UTIL_PCT)]} { set max_util $::env(MAX_UTIL_PCT) }

dict for {clock groups} $results {
    foreach corner {slow fast} {
        lassign [dict get $groups registers $corner] pins count lowest mean highest spread
        if {$pins == 0} {
            check 0 "$clock $corner: no register clock pins"
        } elseif {$count != $pins} {
            check 0 "$clock $corner: [expr {$pins - $count}] of $pins register clock pins without arrival"
        } else {
            check [expr {$spread <= $max_spread}] [format "%s %s register spread %.3f ns, limit %.3f ns" \
                                                      $clock $corner $spread $max_spread]
        }
    }
}

# Every macro clock pin must be reached by clk_core
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {[dict exists $results clk_core]} {
    foreach corner {slow fast} {
        lassign [dict get $results clk_core srams $corner] pins count
        check [expr {$count == $macros}] "clk_core $corner: arrival at $count of $macros SRAM clock pins"
    }
}

check [expr {$utilization <= $max_util}] [format "utilization %.2f %%, limit %.1f %%" $utilization $max_util]

if {$failures > 0} {
    puts "clock report: $failures FAIL"
    exit 1
}
puts "clock report: pass"
