# ----------------------------------------------------------------------------
# eco.tcl : last repairs on the routed database of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design and extracted parasitics
# ============================================================================
read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_layer_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
source flow/eco_procs.tcl

extract_corners eco_before
timing_line "before the ECO"

# ============================================================================
# Snapshot
# ============================================================================
# Every instance's master and place, and every net's pins, so that the
# changed cells and nets can be counted afterwards
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc net_snapshot {} {
    set state [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set state [$net getName] [net_signature $net]
    }
    return $state
}
global_route -start_incremental
set before [snapshot]
set nets_before [net_snapshot]

# ============================================================================
# Electrical and timing repair
# ============================================================================
# scan_en is freed, so that hold is also repaired at the scan inputs
unset_case_analysis [get_ports scan_en]
set eco_setup_margin 0.15
set eco_hold_margin  0.05
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_util -repair_tns $repair_tns
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -max_utilization $repair_max_util
set_case_analysis 0 [get_ports scan_en]
timing_line "after repair"

# ============================================================================
# Port registers of the core clock
# ============================================================================
# Sign-off holds the registers on port paths within 500 ps of the mean
# arrival. A port register that arrives earlier than 450 ps before the mean
# gets a buffer on its clock pin.
set port_window 0.45e-9
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set arrivals  [lmap {pin corners} $latencies { dict get $corners slow }]
set mean      [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set arrival_of [dict create]
dict for {pin corners} $latencies { dict set arrival_of [get_full_name $pin] [dict get $corners slow] }
proc is_register {inst} {
    string match *df* [[$inst getMaster] getName]
}

# Registers reached from a port through buffers and gates, hold buffers too
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$forward != [$iterm isInputSignal]} continue
                if {[is_register $inst]} {
                    lappend found [$inst getName]
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" &&
                        [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    lappend port_registers {*}[port_registers $bterm]
}
set port_registers [lsort -unique $port_registers]
puts [format "core clock mean arrival %.3f ns, %d port registers" [expr {$mean * 1e9}] [llength $port_registers]]
set skewed 0
foreach name [lsort -unique $port_registers] {
    # Database names carry their brackets escaped, as get_pins wants them
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || ![dict exists $arrival_of [get_full_name $clock_pin]]} {
        puts "port register $name: not on the core clock"
        continue
    }
    set arrival [dict get $arrival_of [get_full_name $clock_pin]]
    if {$arrival < $mean - $port_window} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin -buffer_name eco_clock_delay_$skewed
        puts [format "port register %s at %.3f ns, mean %.3f ns: clock delayed" $name \
                  [expr {$arrival * 1e9}] [expr {$mean * 1e9}]]
        incr skewed
    }
}

# ============================================================================
# Pin limits that repair_design leaves
# ============================================================================
source flow/pin_limits.tcl
set limit_fixes [repair_pin_limits $report_dir/eco_limits.txt eco_limit_buffer]
puts "pin limits repaired: $limit_fixes"

# ============================================================================
# Clock pin slew
# ============================================================================
# Sign-off holds clock pins to 150 ps at the typical corner. With a limit of
# 250 ps at the slow corner 14 pins stayed over, so it is 200 ps. Slow pins
# more than 300 um from their driver get a buffer beside them, because a
# larger driver does not cure a long wire (run r07). Otherwise a buffer
# driver is upsized, and any other driver gets a buffer before its loads.
set clock_slew_limit 0.20
set far_distance     [expr {300 * $dbu}]
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_pins [$iterm getNet] $iterm
    }
}
proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set clock_fixes 0
dict for {net sinks} $slow_pins {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq ""} continue
    set master [[[$driver getInst] getMaster] getName]
    lassign [pin_place $driver] driver_x driver_y
    set farthest 0.0
    foreach sink $sinks {
        lassign [pin_place $sink] x y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest * $dbu > $far_distance} {
        foreach sink $sinks {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [iterm_pin $sink] -location [pin_place $sink] \
                -buffer_name eco_clock_buffer_$clock_fixes
            incr clock_fixes
        }
        set action "[llength $sinks] far sinks buffered"
    } elseif {$master in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
        replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_16
        incr clock_fixes
        set action "driver upsized"
    } else {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $loads { iterm_pin $iterm }] \
            -buffer_name eco_clock_buffer_$clock_fixes
        incr clock_fixes
        set action "loads buffered"
    }
    puts "clock net [$net getName] driven by $master: $action"
}

# ============================================================================
# Antenna diodes
# ============================================================================
# repair_antennas leaves a few gates over the ratio after its rounds. Each
# of those pins gets a diode beside its cell.
proc violating_pins {report} {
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

check_antennas -report_file $report_dir/eco_antennas_before.txt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach pin [violating_pins $report_dir/eco_antennas_before.txt] {
    lassign $pin inst_name term_name
    set inst  [$block findInst $inst_name]
    set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
    [$diode findITerm A] connect [[$inst findITerm $term_name] getNet]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "antenna diodes added: $diodes"

# ============================================================================
# Legalization
# ============================================================================
legalize_changed $before

# ============================================================================
# Routing of the touched nets
# ============================================================================
set touched [dict create]
foreach inst [changed_insts $before] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched $net 1
    }
}
# Nets whose pins changed without a changed cell, by rebuffering or diodes
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        dict set touched $net 1
    }
}
puts "ECO: [llength [changed_insts $before]] cells new or changed, [dict size $touched] nets changed"
global_route -end_incremental

# ============================================================================
# Second pass on placement parasitics
# ============================================================================
# Nets that the repairs above created have no extracted parasitics, so
# their limits went unseen: in run 08, buf_1 drivers that repair_design
# added ended at up to 1.96 ns of slew on SRAM inputs. Design and pin
# limits are repaired once more on placement parasitics. Global-route
# parasitics stop here on nets of the routed database (RSZ-0074).
#
# Setup and hold are repaired again after them. In run r12 the second pass
# left a buf_1 of repair_design driving 219 fF into the equalizer's clock
# gate enable, whose gate the tree feeds early from the trunk: -0.51 ns on
# placement parasitics, -0.94 ns extracted.
estimate_parasitics -placement
global_route -start_incremental
repair_design
puts "pin limits repaired, second pass: [repair_pin_limits $report_dir/eco_limits_global.txt eco_global_buffer]"
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_util -repair_tns $repair_tns
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -max_utilization $repair_max_util
set_case_analysis 0 [get_ports scan_en]
legalize_changed $before
global_route -end_incremental
timing_line "second pass, placement"

reroute_signal_nets eco

# The database is written before extraction, which drops the router's
# patches (16,661 Metal2 minimum-area markers in run 06)
write_db $build_dir/5_3_eco.odb

# ============================================================================
# Timing after the ECO
# ============================================================================
extract_corners eco_after
timing_line "after the ECO, extracted"
