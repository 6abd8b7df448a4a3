# ----------------------------------------------------------------------------
# clock_power_estimate.tcl : clock tree power in the workload before routing
# ----------------------------------------------------------------------------
# Run as: DATABASE=4_cts.odb ACTIVITY=activity.tcl openroad -exit -no_init scripts/clock_power_estimate.tcl
#
# ACTIVITY is activity/activity.tcl of an earlier sign-off power run. Each
# gate's output activity in that workload is applied to every cell below the
# gate, and the clock port's to every cell above the gates. Power is then taken at
# the typical corner with placement parasitics.
source flow/settings.tcl

proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

foreach variable {DATABASE ACTIVITY} {
    if {![info exists ::env($variable)]} { stop "$variable is not set" }
    if {![file exists $::env($variable)]} { stop "$::env($variable) does not exist" }
}

# ============================================================================
# Workload activity
# ============================================================================
# Only its table is read: the file ends by applying it to the design that
# the sign-off run had loaded.
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $file
if {![array exists ::so::activity]} { stop "$::env(ACTIVITY) sets no activity" }

# ============================================================================
# Design
# ============================================================================
read_views
define_corners typical
foreach lib [corner_libs typical] { read_liberty -corner typical $lib }
if {[catch {read_db $::env(DATABASE)} message]} { stop "read_db $::env(DATABASE): $message" }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layer_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set clock_ports {clk_core hclk clk_dm}
set gate_cell   sg13g2_slgcp_1

proc clock_output {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::gate_cell} {
        if {[[$iterm getMTerm] getName] ne "CLK"} { return "" }
        return [$inst findITerm GCLK]
    }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} { return "" }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { return $output }
    }
    return ""
}

# A gate takes the clock activity of the first register below it that the
# workload recorded, since synthesis names gates anew when the RTL changes
# and register names stay. Only a gate without such a register is looked
# up by its own name.
set gates_by_name 0
proc register_clock_activity {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ne $::gate_cell} {
                set key [string map {\\ {} / .} [$inst getName]].CLK
                if {[info exists ::so::activity($key)]} { return [lindex $::so::activity($key) 0] }
            }
            set output [clock_output $iterm]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Activity of the clock cells
# ============================================================================
set cells {}
set capacitance 0.0
foreach port $clock_ports {
    set key $port
    if {![info exists ::so::activity($key)]} { stop "no activity for port $port" }
    set net [[$block findBTerm $port] getNet]
    set queue [list [list $net [lindex $::so::activity($key) 0] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net density gated
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net ne "NULL"} {
            set capacitance [expr {$capacitance + [$sta_net capacitance [sta::cmd_scene] max]}]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set output [clock_output $iterm]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set inst [$iterm getInst]
            set below $gated
            set out_density $density
            if {[[$inst getMaster] getName] eq $gate_cell} {
                set key [string map {\\ {} / .} [$inst getName]].GCLK
                set out_density [register_clock_activity [$output getNet]]
                if {$out_density eq "" && [info exists ::so::activity($key)]} {
                    set out_density [lindex $::so::activity($key) 0]
                    incr ::gates_by_name
                }
                if {$out_density eq ""} { stop "no workload activity for gate [$inst getName] or its registers" }
                set below 1
            }
            sta::set_power_pin_activity [get_pins [pin_name $output]] $out_density 0.5
            sta::set_power_pin_activity [get_pins [pin_name $iterm]] $density 0.5
            lappend cells [list $inst $gated]
            lappend queue [list [$output getNet] $out_density $below]
        }
    }
}
if {![llength $cells]} { stop "no clock cells in $::env(DATABASE)" }

# ============================================================================
# Power
# ============================================================================
set total 0.0
set ungated 0.0
set counts [dict create]
set roles [dict create]
set role_power [dict create]
proc clock_gate {inst} { expr {[[$inst getMaster] getName] eq $::gate_cell} }
foreach cell $cells {
    lassign $cell inst gated
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set total [expr {$total + $power}]
    if {!$gated} { set ungated [expr {$ungated + $power}] }
    dict incr counts [[$inst getMaster] getName]
    set role [expr {[clock_gate $inst] ? "clock gates" : [regsub {_?[0-9]+$} [regsub {^(clkbuf_[a-z]+|trunk_buffer|sram_clock|clkbuf)_.*} [$inst getName] {\1}] {}]}]
    set key [list $role [expr {$gated ? "below" : "above"}]]
    dict incr roles $key
    dict set role_power $key [expr {([dict exists $role_power $key] ? [dict get $role_power $key] : 0.0) + $power}]
}
puts [format "clock cells            %6d" [llength $cells]]
dict for {master count} [lsort -stride 2 $counts] { puts [format "  %-20s %6d" $master $count] }
puts [format "clock net capacitance  %8.1f pF" [expr {$capacitance * 1e12}]]
puts "by role, above or below every gate:"
foreach key [lsort [dict keys $roles]] {
    puts [format "  %-20s %-6s %6d %8.3f mW" {*}$key [dict get $roles $key] [expr {[dict get $role_power $key] * 1e3}]]
}
puts "gates whose activity was taken by the gate's own name: $gates_by_name"
puts [format "clock cell power       %8.3f mW, %.3f mW above every gate" [expr {$total * 1e3}] [expr {$ungated * 1e3}]]
