# ----------------------------------------------------------------------------
# metal_eco.tcl : all-metal ECO on spare gates of a routed base
# ----------------------------------------------------------------------------
# Run with BUILD_DIR set to the new revision's folder and BASE_DIR to the
# base's. PATCH names the change (default eco/m1_metal.tcl), written with the
# procedures below: spare, rewire and release.
source flow/settings.tcl
source flow/stream.tcl
set_thread_count $threads

set base_dir build/otdoa_rx
if {[info exists ::env(BASE_DIR)]} { set base_dir $::env(BASE_DIR) }
set patch_file eco/m1_metal.tcl
if {[info exists ::env(PATCH)]} { set patch_file $::env(PATCH) }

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
source flow/spares.tcl

set eco_report [open $report_dir/metal_eco.txt w]
proc note {line} {
    puts $line
    puts $::eco_report $line
    flush $::eco_report
}

# ============================================================================
# Base layers
# ============================================================================
# Every instance with its master, place, orientation and placement status.
# Nothing of it may differ at any step of this stage.
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
proc check_cells {step} {
    set now [cell_state]
    set differences {}
    dict for {name state} $::start_cells {
        if {![dict exists $now $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $now $name] ne $state} {
            lappend differences "$name was {$state}, is {[dict get $now $name]}"
        }
    }
    dict for {name state} $now {
        if {![dict exists $::start_cells $name]} { lappend differences "$name added {$state}" }
    }
    if {[llength $differences]} {
        note "base layers changed $step: [llength $differences] cells"
        foreach line [lrange $differences 0 19] { note "  $line" }
        error "metal_eco: base layers changed $step ([llength $differences] cells)"
    }
    note "base layers unchanged $step: [dict size $now] cells"
}
set start_cells [cell_state]

# ============================================================================
# Patch procedures
# ============================================================================
proc esc {name} { string map {[ \\[ ] \\]} $name }
proc inst_of {name} {
    set inst [$::block findInst [esc $name]]
    if {$inst eq "NULL"} { error "metal_eco: no instance $name" }
    return $inst
}
proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [esc $name]] }
    if {$net eq "NULL"} { error "metal_eco: no net $name" }
    return $net
}
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# A new net, or an existing one whose driver the patch has released
proc output_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [esc $name]] }
    if {$net eq "NULL"} { return [odb::dbNet_create $::block $name] }
    if {[driver_of $net] ne ""} { error "metal_eco: net $name still has a driver" }
    return $net
}

# The free spare of a kind nearest the pins that it will join, within
# spare_reach of their centre. Its used-by label goes into the report.
set spare_reach [expr {100 * $dbu}]
set spares_used {}
proc spare {label master inputs output} {
    set points {}
    foreach {pin name} $inputs {
        if {$name eq "tie"} continue
        set net [net_of $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [centre_of [$iterm getInst]] }
        }
    }
    lassign $output pin name
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [esc $name]] }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend points [centre_of [$iterm getInst]] }
        }
    }
    if {![llength $points]} { error "metal_eco: $label joins no placed pin" }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    set best ""
    set best_distance 0
    foreach candidate [unit_spares $::patch_unit] {
        if {[[$candidate getMaster] getName] ne $master || ![spare_is_free $candidate]} continue
        lassign [centre_of $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $::spare_reach} {
        error [format "metal_eco: no free %s of %s within %.0f um of %s's pins%s" $master $::patch_unit \
                   [expr {$::spare_reach / double($::dbu)}] $label \
                   [expr {$best eq "" ? "" : [format " (nearest %.0f um)" [expr {$best_distance / double($::dbu)}]]}]]
    }

    $best setDoNotTouch 0
    foreach {pin name} $inputs {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} { error "metal_eco: $master has no pin $pin" }
        if {$name eq "tie"} continue
        $iterm disconnect
        $iterm connect [net_of $name]
    }
    lassign $output pin name
    [$best findITerm $pin] connect [output_net $name]
    $best setDoNotTouch 1
    lappend ::spares_used $best
    dict set ::spare_labels [$best getName] $label
    note [format "%-14s %-16s %-15s %6.1f um from its pins" $label [$best getName] $master \
              [expr {$best_distance / double($::dbu)}]]
    return $best
}

# An existing cell's pin moved to another net
proc rewire {name pin net_name} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: $name has no pin $pin" }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $net_name]
    note [format "%-14s %-16s %s -> %s" rewired $name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}

# An existing cell's output taken off its net, whose load a spare takes over
proc release {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal_eco: $name/$pin has no net" }
    note [format "%-14s %-16s off %s" released $name/$pin [[$iterm getNet] getName]]
    $iterm disconnect
}

# The tie net of a spare that the patch took, for an input held low
proc tie_of {spare} { return [[spare_tie_net $spare] getName] }

# ============================================================================
# Patch
# ============================================================================
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
set before      [snapshot]
set nets_before [net_pins]

note "patch $patch_file on $base_dir/6_final.odb"
source $patch_file
check_cells "after the patch"

# ============================================================================
# Routing
# ============================================================================
# Only the nets whose pins changed lose their wires. The router never
# inserts a cell here: an antenna violation gets a jumper to a higher metal
# beside the gate, and one that stays stops the stage.
set touched [touched_nets $before $nets_before]
set net_list [open $report_dir/metal_eco_nets.txt w]
foreach net $touched {
    puts $net_list [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $net_list
note "nets touched: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_eco_drc.rpt -droute_end_iter 40 -verbose 1
check_cells "after routing"

set violations [check_antennas -report_file $report_dir/metal_eco_antennas.txt]
note "antenna violations after routing: $violations"
if {$violations > 0} {
    repair_antennas -jumper_only -iterations 1 -ratio_margin 10
    detailed_route -output_drc $report_dir/metal_eco_drc.rpt -droute_end_iter 20 -verbose 1
    check_cells "after jumpers"
    set violations [check_antennas -report_violating_nets -report_file $report_dir/metal_eco_antennas.txt]
    note "antenna violations after jumpers: $violations"
    if {$violations > 0} {
        set report [open $report_dir/metal_eco_antennas.txt]
        set nets [lsort -unique [regexp -all -inline {Net: \S+} [read $report]]]
        close $report
        error "metal_eco: antenna violations left after jumpers on [join $nets {, }]"
    }
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
}
if {[llength $unrouted]} { error "metal_eco: nets left without a wire: [lrange $unrouted 0 9]" }
set drc_count [llength [regexp -all -inline {violation type:} [exec cat $report_dir/metal_eco_drc.rpt]]]
note "routing violations: $drc_count"
if {$drc_count > 0} { error "metal_eco: $drc_count routing violations ($report_dir/metal_eco_drc.rpt)" }

# Its tests stop here (ROUTE_ONLY=1), with the routed database alone
if {[info exists ::env(ROUTE_ONLY)] && $::env(ROUTE_ONLY)} {
    check_cells "in the routed database"
    write_db $build_dir/6_1_routed.odb
    close $eco_report
    exit 0
}

# ============================================================================
# Files
# ============================================================================
# The used spares and their nets are kept from repair in later ECOs
foreach spare $spares_used {
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setDoNotTouch 1 }
    }
}
check_cells "in the written database"

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc
write_layout_gds $build_dir 6_final

# ============================================================================
# Timing
# ============================================================================
extract_corners metal_eco
timing_line "after the metal ECO, extracted"
note [format "extracted, functional mode: setup %.3f ns, hold %.3f ns" \
          [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $eco_report
