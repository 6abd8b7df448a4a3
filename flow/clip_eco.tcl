# ----------------------------------------------------------------------------
# clip_eco.tcl : the clip change order by ECO on the base's routed database
# ----------------------------------------------------------------------------
# Run with BUILD_DIR set to the ECO revision's folder (build/otdoa_rx_clip)
# and BASE_DIR to the base's (build/otdoa_rx). Reads the base's 6_final.odb
# and the mapped ECO logic clip_eco.json (eco/clip_eco_synth.tcl), and
# writes the ECO revision's 6_final.odb, .def, .v, .sdc and .gds.
#
# 1. Fill and the reserved rooms are cleared.
# 2. The ECO cells and nets are created and bound to the base's nets: inputs
#    to register outputs and named nets, outputs to the pins they take over.
# 3. Spare gates of a unit take the place of new cells of their kind.
# 4. New flops join existing clock leaves (fanout within 8), the unit's
#    reset net and an existing scan chain beside their room.
# 5. New cells are placed in their unit's room with every base cell locked.
# 6. Design and timing repair, global and detailed routing of every signal
#    net, antenna repair, fill, files and GDS.
source flow/settings.tcl
source flow/stream.tcl
set_thread_count $threads

set base_dir build/otdoa_rx
if {[info exists ::env(BASE_DIR)]} { set base_dir $::env(BASE_DIR) }

read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $base_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/eco_procs.tcl
source flow/eco_route.tcl
source flow/pin_limits.tcl
source flow/antenna_diodes.tcl
source flow/spares.tcl

set fanout_limit 8
set eco_report [open $report_dir/clip_eco.txt w]
proc note {line} {
    puts $line
    puts $::eco_report $line
    flush $::eco_report
}

# Database names carry the brackets of bus bits escaped
proc esc {name} { string map {[ \\[ ] \\]} $name }
proc inst_of {name} {
    set inst [$::block findInst [esc $name]]
    if {$inst eq "NULL"} { error "no instance $name in the base database" }
    return $inst
}
proc pin_net {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name/$pin has no net" }
    return [$iterm getNet]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc is_register {inst} { string match *dfrbpq* [[$inst getMaster] getName] }
proc is_buffer {inst} {
    regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}
proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([net_driver $net] ne "" ? 1 : 0)}
}
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set before [snapshot]
set nets_before [net_pins]

# ============================================================================
# 1. Fill and rooms
# ============================================================================
remove_fillers

# A unit's room is the hard blockage nearest its spare gates, within 100 um.
# Only free spares are offered to the change, since an earlier metal ECO may
# have wired some of them.
set rooms [dict create]
foreach unit $spare_units {
    set spares [unit_spares $unit]
    if {![llength $spares]} { error "no spare gates of $unit" }
    set sx 0.0
    set sy 0.0
    foreach inst $spares {
        lassign [centre_of $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set sx [expr {$sx / [llength $spares]}]
    set sy [expr {$sy / [llength $spares]}]
    set best ""
    set best_distance 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {hypot($cx - $sx, $cy - $sy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $blockage
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > 100 * $dbu} { error "no reserved room beside the spares of $unit" }
    set box [$best getBBox]
    dict set rooms $unit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set free {}
    foreach spare $spares { if {[spare_is_free $spare]} { lappend free $spare } }
    dict set rooms $unit,spares $free
    lassign [dict get $rooms $unit] x0 y0 x1 y1
    odb::dbBlockage_destroy $best
    note [format "room of %-10s %5.1f x %5.1f um at (%.1f, %.1f), %d spare gates, %d free" $unit \
              [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
              [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [llength $spares] [llength $free]]
}
proc room_centre {unit} {
    lassign [dict get $::rooms $unit] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# ============================================================================
# 2. ECO logic
# ============================================================================
set netlist [json::json2dict [read [open $build_dir/clip_eco.json]]]
set module  [dict get $netlist modules clip_eco]
set ports   [dict get $module ports]
set cells   [dict get $module cells]

# Inputs, bit 0 first: {q INST}, {pin INST PIN}, {port NAME} (the net behind
# its buffer), {net NAME}, {splice NET} (the net's old driver, which moves to
# a new net), or {clock REFERENCE} (a leaf for each flop, see 4.)
set bank_top    {u_combiner.bank_rd_data[143] u_combiner.bank_rd_data[95] u_combiner.bank_rd_data[47]}
set bank_bottom {u_combiner.bank_rd_data[119] u_combiner.bank_rd_data[71] u_combiner.bank_rd_data[23]}
# Bank b's word lies in bank_rd_data at (2 - b) * 48, which each register's
# input confirms: it comes from that bank's SRAM, through buffers only
proc check_bank_bit {register bank bit} {
    set net [pin_net $register D]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set expected "u_combiner.gen_bank\\\[$bank\\\].u_bank.u_sram A_DOUT\[$bit\]"
            if {"[$inst getName] [[$driver getMTerm] getName]" ne $expected} {
                error "$register comes from [$inst getName]/[[$driver getMTerm] getName], not bank $bank bit $bit"
            }
            return
        }
        if {![is_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    error "$register is not fed by an SRAM output through buffers"
}
foreach bank {0 1 2} top $bank_top bottom $bank_bottom {
    check_bank_bit $top $bank 47
    check_bank_bit $bottom $bank 23
}

set inputs [dict create \
    writer_clk         [list {clock u_writer.armed}] \
    writer_rst_n       [list {pin u_writer.armed RESET_B}] \
    element_i          {} \
    element_q          {} \
    store              [list {net u_writer.store}] \
    wake_base          [list {splice u_writer.u_gate.enable}] \
    host_alive_seen    [list {q u_core_host_link.u_alive_sync.stage2}] \
    host_ack_seen      [list {q u_core_host_link.u_ack_sync.stage2}] \
    result_clk         [list {clock u_combiner.result_word[47]}] \
    result_word        {} \
    operand_correlate  [list {q u_combiner.operand_correlate}] \
    operand_i_sign     [list {q u_combiner.operand_i[15]}] \
    operand_q_sign     [list {q u_combiner.operand_q[15]}] \
    next_i_top         [list {pin u_combiner.result_word[47] D}] \
    next_q_top         [list {pin u_combiner.result_word[23] D}] \
    select_bank        {} \
    bank_i_top         [lmap name $bank_top { list q $name }] \
    bank_q_top         [lmap name $bank_bottom { list q $name }] \
    forward_result     [list {q u_combiner.forward_result}] \
    forward_last_write [list {q u_combiner.forward_last_write}] \
    last_write_i_top   [list {q u_combiner.last_write_word[47]}] \
    last_write_q_top   [list {q u_combiner.last_write_word[23]}] \
    host_clk           [list {clock u_regfile.done_flag}] \
    host_rst_n         [list {pin u_regfile.done_flag RESET_B}] \
    word_address       {} \
    write_pending      [list {q u_regfile.write_pending}] \
    hwdata_8           [list {port ahb_hwdata[8]}] \
    core_alive_seen    [list {q u_host_core_link.u_alive_sync.stage2}] \
    core_ack_seen      [list {q u_host_core_link.u_ack_sync.stage2}] \
    hrdata_8_base      [list {splice_port ahb_hrdata[8]}] \
]
proc bits_of {name width} {
    set bits {}
    for {set k 0} {$k < $width} {incr k} { lappend bits [list q $name\[$k\]] }
    return $bits
}
dict set inputs element_i   [bits_of u_writer.element_i 16]
dict set inputs element_q   [bits_of u_writer.element_q 16]
dict set inputs result_word [bits_of u_combiner.result_word 48]
dict set inputs select_bank [bits_of u_combiner.select_bank 3]
dict set inputs word_address [bits_of u_regfile.word_address 10]

# Outputs, bit 0 first: {pin INST PIN} (the pin moves to the output),
# {drive NET} (the output drives the net that a splice freed), or
# {loads INST} (the loads of the register's output that the change order
# gives the limited sum)
set outputs [dict create \
    write_word_d {} \
    wake         [list {drive wake_base}] \
    hrdata_8     [list {drive hrdata_8_base}] \
]
set word_bits {}
set sum_bits  {}
for {set k 0} {$k < 32} {incr k} { lappend word_bits [list pin u_writer.write_word\[$k\] D] }
for {set k 0} {$k < 48} {incr k} { lappend sum_bits [list loads u_combiner.result_word\[$k\]] }
dict set outputs write_word_d $word_bits
dict set outputs result_sum   $sum_bits

# Every port of the module is bound, bit for bit
dict for {port info} $ports {
    set width [llength [dict get $info bits]]
    set table [expr {[dict get $info direction] eq "input" ? $inputs : $outputs}]
    if {![dict exists $table $port]} { error "ECO port $port is not bound" }
    if {[llength [dict get $table $port]] != $width} {
        error "ECO port $port has $width bits and [llength [dict get $table $port]] bindings"
    }
}

# ----------------------------------------------------------------------------
# Bits to nets
# ----------------------------------------------------------------------------
set bit_net   [dict create]
set clock_bit [dict create]
set spliced   [dict create]
dict for {port info} $ports {
    if {[dict get $info direction] ne "input"} continue
    foreach bit [dict get $info bits] spec [dict get $inputs $port] {
        set kind [lindex $spec 0]
        switch $kind {
            q     { set net [pin_net [lindex $spec 1] Q] }
            pin   { set net [pin_net [lindex $spec 1] [lindex $spec 2]] }
            net   {
                set net [$block findNet [esc [lindex $spec 1]]]
                if {$net eq "NULL"} { error "no net [lindex $spec 1]" }
            }
            port  { set net [port_net [lindex $spec 1]] }
            splice - splice_port {
                # The old driver moves to a new net, which the ECO reads; the
                # ECO's output then drives the old net
                if {$kind eq "splice"} {
                    set old [$block findNet [esc [lindex $spec 1]]]
                    if {$old eq "NULL"} { error "no net [lindex $spec 1]" }
                } else {
                    set old [port_net [lindex $spec 1]]
                }
                set driver [net_driver $old]
                if {$driver eq ""} { error "net [$old getName] has no driver" }
                set net [odb::dbNet_create $block eco_clip_${port}]
                $driver connect $net
                dict set spliced $port $old
                note "splice: [[$driver getInst] getName]/[[$driver getMTerm] getName] now drives eco_clip_${port},\
                      the ECO drives [$old getName]"
            }
            clock {
                dict set clock_bit $bit [lindex $spec 1]
                continue
            }
            default { error "unknown binding $spec" }
        }
        dict set bit_net $bit $net
    }
}

dict for {port info} $ports {
    if {[dict get $info direction] ne "output"} continue
    set index 0
    foreach bit [dict get $info bits] spec [dict get $outputs $port] {
        if {[lindex $spec 0] eq "drive"} {
            dict set bit_net $bit [dict get $spliced [lindex $spec 1]]
        } else {
            dict set bit_net $bit [odb::dbNet_create $block eco_clip_${port}_$index]
        }
        incr index
    }
}

proc net_of_bit {bit} {
    if {![dict exists $::bit_net $bit]} {
        if {![string is integer -strict $bit]} { error "constant bit $bit in the ECO netlist" }
        dict set ::bit_net $bit [odb::dbNet_create $::block eco_clip_n$bit]
    }
    dict get $::bit_net $bit
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Tie cells that only hold scan pins are left out, since the flops are
# stitched below. Registers keep their names from the patched synthesis.
set scan_pins {SCD SCE}
set bit_loads [dict create]
dict for {name cell} $cells {
    dict for {pin bits} [dict get $cell connections] {
        if {[dict get $cell port_directions $pin] eq "input"} {
            foreach bit $bits { dict lappend bit_loads $bit [list [dict get $cell type] $pin] }
        }
    }
}

set new_cells {}
set new_flops {}
set counter 0
dict for {name cell} $cells {
    set type [dict get $cell type]
    if {[string match sg13g2_tie* $type]} {
        set out [lindex [dict values [dict get $cell connections]] 0 0]
        set only_scan 1
        foreach load [dict get $bit_loads $out] {
            if {[lindex $load 1] ni $scan_pins} { set only_scan 0 }
        }
        if {$only_scan} continue
    }
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} { error "no master $type" }
    if {[dict get $cell hide_name]} {
        set inst_name eco_clip_[incr counter]
    } else {
        set inst_name [esc $name]
    }
    if {[$block findInst $inst_name] ne "NULL"} { error "instance $inst_name exists in the base" }
    set inst [odb::dbInst_create $block $master $inst_name]
    lappend new_cells $inst
    set flop [is_register $inst]
    if {$flop} { lappend new_flops $inst }
    dict for {pin bits} [dict get $cell connections] {
        set bit [lindex $bits 0]
        if {$flop && $pin in $scan_pins} continue
        if {$flop && $pin eq "CLK"} {
            if {![dict exists $clock_bit $bit]} { error "clock of $name is not a clock input" }
            dict set flop_clock $inst [dict get $clock_bit $bit]
            continue
        }
        [$inst findITerm $pin] connect [net_of_bit $bit]
    }
}
note "ECO cells: [llength $new_cells], of which [llength $new_flops] flops"
# The ECO's own inputs from the result register stay on it
set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }

# ----------------------------------------------------------------------------
# Output pins
# ----------------------------------------------------------------------------
# Scan data inputs and the chain ends' scan_out gates
proc is_scan_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    expr {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_gate_* [[$iterm getInst] getName]])}
}
# Scan pins reached from a net through buffers and delay cells
proc scan_pins_of {net} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[is_scan_pin $load]} {
            lappend found "[$inst getName]/[[$load getMTerm] getName]"
        } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found {*}[scan_pins_of [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Endpoints of a cell's fanout, through combinational cells, as register
# names without their bit and macro pins. Scan pins are no endpoint, since a
# hold buffer on a chain link can lie on the result register's Q.
proc endpoints {inst} {
    set found [dict create]
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || [is_scan_pin $load]} continue
                set next [$load getInst]
                if {[is_register $next] || [[$next getMaster] isBlock]
                    || [string match *lgcp* [[$next getMaster] getName]]} {
                    regsub {\\\[[0-9]+\\\]$} [$next getName] {} register
                    dict set found $register 1
                } elseif {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    dict keys $found
}

# The change order gives the limited sum to the forward into the stored
# word, the last-write copy and the bank write data. The correlation factor
# taken from the low half of the result register keeps the register itself.
# A buffer or hold cell that also feeds a scan pin counts as mixed: the
# chain link must stay on the register's own output, or the shift path
# runs through the limiting logic (run r24, hold34322 after
# u_combiner.result_word[25]).
proc classify_load {load bit} {
    if {[is_scan_pin $load]} { return keep }
    set inst [$load getInst]
    if {[is_register $inst]} {
        set ends [list [regsub {\\\[[0-9]+\\\]$} [$inst getName] {}]]
    } else {
        set ends [endpoints $inst]
    }
    if {![llength $ends]} { return keep }
    set scan_shared [expr {[is_buffer $inst] && [llength [scan_pins_of [[$inst findITerm X] getNet]]]}]
    if {$bit >= 24} { return [expr {$scan_shared ? "mixed" : "move"}] }
    set keep 0
    set move 0
    foreach end $ends {
        if {$end eq "u_combiner.factor_c"} {
            incr keep
        } elseif {$end in {u_combiner.result_word u_combiner.last_write_word u_combiner.result_overflow}
                  || [string match u_combiner.gen_bank*u_sram $end]} {
            incr move
        } else {
            error "result register load [$inst getName] reaches $end"
        }
    }
    if {$keep && $move} { return mixed }
    if {$keep || !$move} { return keep }
    expr {$scan_shared ? "mixed" : "move"}
}

# A cell whose fanout needs both the register and the limited sum is copied:
# the copy reads the sum where the cell reads the register, and takes the
# loads that want the sum. The cell itself keeps its scan pins, so the
# chain's order and its hold cells in shift mode stay as in the base.
set split_copies 0
proc split_loads {old new bit} {
    set moved 0
    foreach load [$old getITerms] {
        if {[$load isOutputSignal] || [dict exists $::is_new [$load getInst]]} continue
        set kind [classify_load $load $bit]
        if {$kind eq "move"} {
            $load connect $new
            incr moved
        } elseif {$kind eq "mixed"} {
            set inst [$load getInst]
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            if {[llength $outputs] != 1} { error "load [$inst getName] of bit $bit has [llength $outputs] outputs" }
            set copy [odb::dbInst_create $::block [$inst getMaster] eco_clip_split_[incr ::split_copies]]
            lappend ::new_cells $copy
            dict set ::is_new $copy 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                [$copy findITerm $pin] connect [expr {$net eq $old ? $new : $net}]
            }
            set output_pin [[[lindex $outputs 0] getMTerm] getName]
            set copy_net [odb::dbNet_create $::block eco_clip_split_net_$::split_copies]
            [$copy findITerm $output_pin] connect $copy_net
            $copy setLocation {*}[$inst getLocation]
            $copy setPlacementStatus PLACED
            incr moved [split_loads [[lindex $outputs 0] getNet] $copy_net $bit]
        }
    }
    return $moved
}

set rewired 0
set scan_kept 0
dict for {port info} $ports {
    if {[dict get $info direction] ne "output"} continue
    foreach bit [dict get $info bits] spec [dict get $outputs $port] {
        set net [dict get $bit_net $bit]
        switch [lindex $spec 0] {
            pin {
                [[inst_of [lindex $spec 1]] findITerm [lindex $spec 2]] connect $net
                incr rewired
            }
            loads {
                set register [lindex $spec 1]
                regexp {\[([0-9]+)\]$} $register -> index
                set scan_before [lsort [scan_pins_of [pin_net $register Q]]]
                set moved [split_loads [pin_net $register Q] $net $index]
                if {$moved == 0} { error "no load of $register takes the limited sum" }
                if {[lsort [scan_pins_of [pin_net $register Q]]] ne $scan_before} {
                    error "scan pins after $register moved off its output: $scan_before"
                }
                incr rewired $moved
                incr scan_kept [llength $scan_before]
            }
            drive { }
        }
    }
}
note "base pins moved onto ECO outputs: $rewired, buffers copied for split fanouts: $split_copies,\
      scan pins kept on their registers: $scan_kept"

# ============================================================================
# 3. Spare gates
# ============================================================================
# A new cell is labelled with the unit of the first base or ECO register it
# meets; the ECO module's sections keep to their units.
proc unit_of_name {name} {
    foreach unit $::spare_units { if {[string match $unit.* $name]} { return $unit } }
    return ""
}
set unit_of [dict create]
foreach inst $new_flops { dict set unit_of $inst [unit_of_name [$inst getName]] }
for {set round 0} {$round < 20} {incr round} {
    set changed 0
    foreach inst $new_cells {
        if {[dict exists $unit_of $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $unit_of $neighbour] && [dict get $unit_of $neighbour] ne ""} {
                    dict set unit_of $inst [dict get $unit_of $neighbour]
                    break
                }
                set unit [unit_of_name [$neighbour getName]]
                if {$unit ne ""} {
                    dict set unit_of $inst $unit
                    break
                }
            }
            if {[dict exists $unit_of $inst]} { incr changed; break }
        }
    }
    if {!$changed} break
}
foreach inst $new_cells {
    if {![dict exists $unit_of $inst] || [dict get $unit_of $inst] eq ""} {
        error "no unit for ECO cell [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell goes to the middle of the cells that it connects to, found
# by a few rounds of averaging from its unit's room. In the first trial on
# run r14's database every new cell started in its room, and the overflow
# flag, whose input is the combiner's adder output, missed setup by 1.27 ns
# after routing: the room lies up to 190 um from the result register.
# Nets of more than 24 pins (resets, scan enables) do not pull.
set position [dict create]
foreach inst $new_cells { dict set position $inst [room_centre [dict get $unit_of $inst]] }
for {set round 0} {$round < 12} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position $neighbour]} {
                    lassign [dict get $position $neighbour] x y
                } else {
                    lassign [centre_of $neighbour] x y
                }
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        if {$count} {
            dict set next $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
        } else {
            dict set next $inst [dict get $position $inst]
        }
    }
    set position $next
}

# A spare gate of the same master within 50 um of a new cell's place takes
# its part
set spare_reach [expr {50 * $dbu}]
set spares_used 0
set kept_cells {}
foreach inst $new_cells {
    set unit [dict get $unit_of $inst]
    lassign [dict get $position $inst] px py
    set spare ""
    foreach candidate [dict get $rooms $unit,spares] {
        if {[[$candidate getMaster] getName] ne [[$inst getMaster] getName]} continue
        lassign [centre_of $candidate] cx cy
        if {abs($cx - $px) + abs($cy - $py) <= $spare_reach} { set spare $candidate; break }
    }
    if {$spare eq ""} { lappend kept_cells $inst; continue }
    dict set rooms $unit,spares [lsearch -all -inline -not -exact [dict get $rooms $unit,spares] $spare]
    # The spare's tie goes with its inputs
    $spare setDoNotTouch 0
    set tie_net [spare_tie_net $spare]
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$spare findITerm $pin] connect $net
    }
    if {$tie_net ne "" && [load_count $tie_net] == 0} {
        set tie [[net_driver $tie_net] getInst]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    dict set unit_of $spare $unit
    odb::dbInst_destroy $inst
    incr spares_used
}
set new_cells $kept_cells
note "spare gates used: $spares_used"

# ============================================================================
# 4. Clock leaves, resets and scan
# ============================================================================
# The clock root of a reference register: up through buffers to a clock
# gate's output or the port. Its leaves are reached down through buffers
# only, so that no other gate lies between root and leaf.
proc clock_root {reference} {
    set net [pin_net $reference CLK]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
# Leaves of registers come first. Where they are full, the net one buffer
# above them (clock_leaf_parents), and last a net of the same root that
# clocks only clock gates: the register file's ungated hclk registers sit
# on four leaves of seven loads each, which leave room for four of its six
# new flops.
proc clock_leaves {root {kind registers}} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set has_register 0
        set has_gate 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} { set has_register 1 }
            if {[string match *lgcp* [[$inst getMaster] getName]]} { set has_gate 1 }
            if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} { lappend queue [[$inst findITerm X] getNet] }
        }
        if {$kind eq "registers" ? $has_register : ($has_gate && !$has_register)} { lappend leaves $net }
    }
    return $leaves
}
# The nets one buffer above the register leaves, which clock only buffers:
# where every register leaf is full, a flop there arrives one buffer's delay
# before the leaves' registers, where the clock-gate level arrives about
# 0.5 ns before them (run r16: the clip receiver's stages on
# clknet_1_0__leaf_hclk, 0.519 ns from the mean of the hclk port registers)
proc clock_leaf_parents {root} {
    set parents {}
    foreach leaf [clock_leaves $root registers] {
        set driver [net_driver $leaf]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL" || $net in $parents} continue
        set only_buffers 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![is_buffer [$iterm getInst]]} { set only_buffers 0 }
        }
        if {$only_buffers} { lappend parents $net }
    }
    return $parents
}
proc sink_centre {net} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [dict exists $::is_new [$iterm getInst]]} continue
        lassign [centre_of [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

set clock_added [dict create]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_flops] {
    set reference [dict get $flop_clock $inst]
    set unit [dict get $unit_of $inst]
    lassign [dict get $position $inst] rx ry
    set best ""
    foreach kind {registers parents gates} {
        if {$kind eq "parents"} {
            set candidates [clock_leaf_parents [clock_root $reference]]
        } else {
            set candidates [clock_leaves [clock_root $reference] $kind]
        }
        foreach leaf $candidates {
            if {[load_count $leaf] >= $fanout_limit} continue
            lassign [sink_centre $leaf] lx ly
            set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "no clock leaf with room for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    note [format "clock: %-44s on %-36s %d loads, %.1f um from its place" [$inst getName] [$best getName] \
              [load_count $best] [expr {$best_distance / double($dbu)}]]
}

# Scan: each new flop goes into a chain after the nearest register of its
# unit and clock root whose output feeds exactly one scan input, so that the
# chain's length grows by one and its ends stay where they are
set used_links [dict create]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_flops] {
    set unit [dict get $unit_of $inst]
    set root [clock_root [dict get $flop_clock $inst]]
    set domain_leaves [concat [clock_leaves $root registers] [clock_leaves $root gates]]
    lassign [dict get $position $inst] rx ry
    set best ""
    foreach candidate [$block getInsts] {
        if {![string match $unit.* [$candidate getName]] || ![is_register $candidate]} continue
        if {$candidate in $new_flops || [dict exists $used_links $candidate]} continue
        if {[[$candidate findITerm CLK] getNet] ni $domain_leaves} continue
        set q [[$candidate findITerm Q] getNet]
        set next ""
        set scan_loads 0
        foreach load [$q getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} { incr scan_loads; set next $load }
        }
        if {$scan_loads != 1} continue
        lassign [centre_of $candidate] x y
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_next $next
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no scan link for [$inst getName]" }
    dict set used_links $best 1
    [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    $best_next connect [[$inst findITerm Q] getNet]
    note "scan: [$inst getName] after [$best getName], before [[$best_next getInst] getName]"
}

# ============================================================================
# 5. Placement in the rooms
# ============================================================================
foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect
legalize_changed $before
set outside 0
foreach inst $new_cells {
    set unit [dict get $unit_of $inst]
    lassign [dict get $rooms $unit] x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { incr outside }
}
note "new cells placed: [llength $new_cells], in their room: [expr {[llength $new_cells] - $outside}]"

# ============================================================================
# 6. Repair, routing and files
# ============================================================================
# The tree is built: the SDC's port budgets count from the mean clock
# arrival only with ::clock_tree_built set before it is read. Runs r16 and
# r18a read it first, and the ECO's timing saw inputs without the tree's
# latency (scan_in[1] to its chain's first flop -1.36 ns of hold at the
# fast corner), which run r16's hold repair padded with seven delay cells.
set ::clock_tree_built 1
read_sdc constraints/clip_func.sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
global_route -end_incremental
estimate_parasitics -placement
timing_line "ECO netlist, placement"

# Repair runs in functional mode. With scan_en freed, as in the base's ECO
# stage, the first trial padded the paths from scan_in ports to the chains'
# first flops with eight delay cells on placement parasitics, which then
# missed functional setup by 1.53 ns after extraction. With scan_en held at
# 0, run r16's hold repair still padded the same paths with up to seven
# delay cells (-1.640 ns of functional setup at sign-off), on nets that the
# ECO does not touch: the SDC had been read before ::clock_tree_built was
# set (above). Hold is judged on extracted parasitics only, after routing,
# one cell at each missing pin (below), so that no base path is padded on
# estimates; here only setup and the design limits are repaired. The new
# scan links alone get their shift hold repaired at placement, below.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
# Margins as in the base's finish stage
repair_design -cap_margin 30 -slew_margin 30
# The combiner's result registers, where the saturation lands, are repaired
# with 0.8 ns more setup margin than the rest (as clock uncertainty on their
# clock pins, for this repair only). On placement parasitics, run r25's
# path from u_combiner.select_bank[0] to u_combiner.result_overflow[1] read
# +0.19 ns after this repair and -0.874 ns once routed and extracted: the
# stored-word select's long wires read 77 fF here and 130 fF extracted,
# and each cell of the add was slower. Three last rounds on extracted
# parasitics then left -0.115 ns.
set result_margin 0.8
if {![info exists ::uncertainty(clk_core)]} { error "constraints/clip_func.sdc set no uncertainty(clk_core)" }
set result_clock_pins {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp {^u_combiner\.result_(word|overflow)\\\[} [$inst getName]]} {
        lappend result_clock_pins [get_pins [$inst getName]/CLK]
    }
}
if {[llength $result_clock_pins] != 50} { error "[llength $result_clock_pins] result registers in u_combiner, not 50" }
set_clock_uncertainty -setup [expr {$::uncertainty(clk_core) + $result_margin}] $result_clock_pins
# A cell that a stopped repair left with no pin on a net is removed
proc remove_orphans {} {
    foreach inst [orphan_insts] {
        note "cell left unconnected by the repair, removed: [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
}

# Rebuffering stopped on a global route here in the first trial
# (GRT-0703), as in the last rounds (flow/clip_last.tcl): the repair then
# runs again without it. In run r29 that repair stopped on GRT-0703 too, so
# a third one renews the incremental route first and only sizes and swaps
# pins, which leave every net's pins where they are.
set setup_options [list -setup -setup_margin 0.15 -max_utilization $repair_max_util -repair_tns $repair_tns]
if {[catch {repair_timing {*}$setup_options} message]} {
    note "setup repair stopped ($message), again without rebuffering"
    remove_orphans
    if {[catch {repair_timing {*}$setup_options -skip_buffering} message]} {
        note "setup repair stopped again ($message), a third time by sizing alone"
        remove_orphans
        # Closing the incremental route after the stopped repair legalized
        # every cell in run r29 (83,238) and moved 112 of the base's, a clock
        # leaf buffer among them, so the unchanged cells are locked here
        set locked [lock_unchanged $before]
        if {[catch {global_route -end_incremental} message]} {
            note "closing the incremental route: $message"
        }
        global_route -start_incremental
        unlock_cells $locked
        if {[catch {repair_timing {*}$setup_options -skip_buffering -skip_buffer_removal -skip_gate_cloning} message]} {
            note "setup repair stopped a third time ($message), setup is left to the last rounds"
        }
    }
}
remove_orphans
unset_clock_uncertainty -setup $result_clock_pins
timing_line "after setup repair, placement"
puts "pin limits repaired: [repair_pin_limits $report_dir/clip_eco_limits.txt clip_limit_buffer]"

# Shift hold at the scan inputs of the new flops and of the flops after
# them, with scan_en free, one buffer or delay cell at each pin within
# 50 ps of a miss
unset_case_analysis [get_ports scan_en]
set link_pins {}
foreach inst $new_flops {
    lappend link_pins [get_pins [$inst getName]/SCD]
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} { lappend link_pins [get_pins [[$load getInst] getName]/SCD] }
    }
}
set link_fixes 0
foreach pin $link_pins {
    set worst 1.0
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -to $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    if {$worst >= 0.05} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_place $iterm] x y
    set cell [expr {$worst > -0.05 ? "sg13g2_buf_1" : "sg13g2_dlygate4sd3_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name clip_scan_hold_$link_fixes
    note [format "scan link hold %s %.3f ns: %s" [get_full_name $pin] $worst $cell]
    incr link_fixes
}
set_case_analysis 0 [get_ports scan_en]
note "scan link pins checked: [llength $link_pins], buffered: $link_fixes"
legalize_changed $before
global_route -end_incremental
timing_line "after repair, placement"

reroute_touched_nets clip_eco $before $nets_before
add_antenna_diodes clip_eco
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ============================================================================
# Database for the last repair
# ============================================================================
# The routed ECO database, its extracted parasitics and the base's cells as
# they were read, for flow/clip_last.tcl (a stage of its own, so that the
# last repair can run again without the ECO before it)
check_clock_cells $before clip_eco
write_db $build_dir/6_1_eco.odb
set snapshot_file [open $build_dir/6_1_base_cells.txt w]
dict for {name state} $before { puts $snapshot_file [list $name {*}$state] }
close $snapshot_file
set_case_analysis 0 [get_ports scan_en]
extract_corners clip_after
timing_line "after the ECO, extracted"
note [format "extracted: setup %.3f ns, hold %.3f ns" \
          [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $eco_report
