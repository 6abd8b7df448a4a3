# ----------------------------------------------------------------------------
# clock_cells.tcl : clock tree cells with level, gating and sinks
# ----------------------------------------------------------------------------
# Run as: DATABASE=file.odb OUT=file.tsv openroad -exit -no_init scripts/clock_cells.tcl
source flow/settings.tcl

proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

foreach variable {DATABASE OUT} {
    if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
if {[catch {read_db $::env(DATABASE)} message]} { stop "read_db $::env(DATABASE): $message" }
set block [ord::get_db_block]

set clock_ports {clk_core hclk clk_dm}
set gate_cell   sg13g2_slgcp_1

# ============================================================================
# Cell kinds
# ============================================================================
# The clock output that a cell passes its clock to from this input pin, or
# "" for a sink. A clock gate passes it from CLK only.
proc clock_output {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::gate_cell} {
        if {[[$iterm getMTerm] getName] ne "CLK"} { return "" }
        return [$inst findITerm GCLK]
    }
    if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} { return "" }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { return $output }
    }
    return ""
}

proc is_register {inst} { regexp {^sg13g2_s?df} [[$inst getMaster] getName] }
proc plain {name} { string map {\\ {}} $name }

# ============================================================================
# Tree walk
# ============================================================================
set rows {}
set seen [dict create]
set reached_registers [dict create]
set summary {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { stop "the database has no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { stop "port $port is not connected" }

    # Queue entries: net, level of its driver, below a gate, driver name
    set queue [list [list $net 0 0 $port]]
    set cells 0
    set gates 0
    set depth 0
    set registers 0
    set srams 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gated driver
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [clock_output $iterm]
            if {$output eq ""} continue
            set name [plain [$inst getName]]
            if {[dict exists $seen $name]} { stop "$name is reached twice, from [dict get $seen $name] and $port" }
            dict set seen $name $port

            set master   [[$inst getMaster] getName]
            set out_net  [$output getNet]
            set loads    0
            set register_sinks {}
            set sram_sinks {}
            if {$out_net ne "NULL"} {
                incr loads [llength [$out_net getBTerms]]
                foreach sink [$out_net getITerms] {
                    if {$sink eq $output} continue
                    incr loads
                    set sink_inst [$sink getInst]
                    if {[[$sink_inst getMaster] isBlock]} {
                        lappend sram_sinks [plain [$sink_inst getName]]
                    } elseif {[is_register $sink_inst] && [[$sink getMTerm] getName] eq "CLK"} {
                        lappend register_sinks [plain [$sink_inst getName]]
                        dict set reached_registers [plain [$sink_inst getName]] 1
                    }
                }
                set below [expr {$gated || $master eq $gate_cell}]
                lappend queue [list $out_net [expr {$level + 1}] $below $name]
            }
            lappend rows [list $name $master $port [expr {$level + 1}] $gated $driver $loads \
                              [llength $register_sinks] [llength $sram_sinks] \
                              [expr {[llength $register_sinks] ? [join $register_sinks ,] : "-"}] \
                              [expr {[llength $sram_sinks] ? [join $sram_sinks ,] : "-"}]]
            incr cells
            incr gates [expr {$master eq $gate_cell}]
            incr registers [llength $register_sinks]
            incr srams [llength $sram_sinks]
            set depth [expr {max($depth, $level + 1)}]
        }
    }
    if {!$cells} { stop "port $port drives no clock tree" }
    lappend summary [format "%-9s %6d cells %4d gates %3d levels %6d registers %3d SRAMs" \
                         $port $cells $gates $depth $registers $srams]
}

# ============================================================================
# Registers off the trees
# ============================================================================
# A register that no tree reaches means the walk missed a kind of clock
# cell, so the table would be short.
set missed {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {![dict exists $reached_registers [plain [$inst getName]]]} { lappend missed [plain [$inst getName]] }
}
if {[llength $missed]} {
    stop "[llength $missed] registers are on no tree of $clock_ports, first [lrange $missed 0 4]"
}

# ============================================================================
# Table
# ============================================================================
# The instance count lets a power table of the same database be checked
# for lost rows, because fill and idle cells add nothing to its sums
set table [open $::env(OUT) w]
puts $table "# instances [llength [$block getInsts]] in $::env(DATABASE)"
puts $table [join {instance master clock level gated driver loads registers srams register_sinks sram_sinks} \t]
foreach row $rows { puts $table [join $row \t] }
close $table

foreach line $summary { puts $line }
puts "[llength $rows] clock cells written to $::env(OUT)"
