# ----------------------------------------------------------------------------
# place.tcl : global and detailed placement of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design and parasitics
# ============================================================================
# Setup is repaired and reported at the slow corner, hold at both
read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/2_2_pdn.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_layer_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock gates come from synthesis only, and sdfbbp_1 carries a set pin that
# no register needs. Repair buffers start at buf_2, because the kit lets a
# buf_1 drive 300 fF at up to 2.5 ns: placement's repair put 6,025 of them on
# fanout splits, and after routing one drove 190 fF at 1.2 ns.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}

# scan_en and test_mode are held by case analysis in the SDC, and the
# resizer leaves such nets alone. They are freed for placement and repair,
# so that their wide nets get buffer trees, and held again for the reports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ============================================================================
# Global placement
# ============================================================================
# Timing driven at the slow corner, with the derates and uncertainty of the
# functional SDC.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets a buffer at its pin. Clock ports are left
# to the tree's root buffer, unread inputs and outputs driven by a tie cell
# do not switch, and the scan ports are buffered once they are stitched.
# buffer_ports would skip inputs under case analysis, so the buffers are
# made here.
proc port_needs_buffer {bterm} {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return 0 }
    if {$name in $::clock_ports || [string match scan_in* $name] || [string match scan_out* $name]} { return 0 }
    set iterms [$net getITerms]
    if {![llength $iterms]} { return 0 }
    foreach iterm $iterms {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![port_needs_buffer $bterm]} continue
    buffer_port $bterm
    incr port_buffers
}
puts "port buffers: $port_buffers"

# ============================================================================
# Electrical repair
# ============================================================================
# The kit limits fanout to 8, so every wide net is buffered here.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# ============================================================================
# Setup repair
# ============================================================================
# The margin covers what legalisation, the clock tree and routing take back
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
    -repair_tns $repair_tns

# ============================================================================
# ECO spares
# ============================================================================
# Spare gates with tied inputs and a reserved patch of free sites sit beside
# the cell of each unit nearest its centre: the capture writer and the
# combiner for the clip change, the register file for its status bit.
proc add_spares {unit} {
    global block dbu spare_cells spare_room tie_low

    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} { error "no cells of $unit" }

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]

    set anchor ""
    set best 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$anchor eq "" || $distance < $best} {
            set anchor $inst
            set best $distance
        }
    }
    lassign [$anchor getLocation] anchor_x anchor_y

    # Each spare gets a tie cell of its own, within the kit's fanout limit
    set name [string map {u_ ""} $unit]
    set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
    set index 0
    foreach {master count} $spare_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set label [format "spare_%s_%02d" $name $index]
            set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] $label]
            set tie [odb::dbInst_create $block $tie_master ${label}_tie]
            set tied [odb::dbNet_create $block ${label}_tied]
            [$tie findITerm [lindex $tie_low 1]] connect $tied
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tied }
            }
            foreach inst [list $spare $tie] {
                $inst setLocation $anchor_x $anchor_y
                $inst setPlacementStatus PLACED
            }
            incr index
        }
    }

    # Free sites for the change, kept clear until the ECO removes the blockage
    lassign [dict get $spare_room $unit] width height
    set x0 [expr {$anchor_x + round(5.0 * $dbu)}]
    set y0 $anchor_y
    set blockage [odb::dbBlockage_create $block $x0 $y0 \
                      [expr {$x0 + round($width * $dbu)}] [expr {$y0 + round($height * $dbu)}]]
    puts [format "spares of %s: %d gates at (%.1f, %.1f)" $unit $index \
              [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}

# Repair buffers, ties and spares get their supplies here, the spares
# before dont_touch, which global_connect respects (ODB-0383)
foreach unit $spare_units { add_spares $unit }
global_connect
set_dont_touch [get_cells spare_*]

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring

# Legalisation costs the worst paths 0.1 to 0.4 ns, so a second repair runs
# on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_util \
    -repair_tns $repair_tns
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

set summary [open $report_dir/place_timing.txt w]
puts $summary "func mode, placement parasitics, derates and uncertainty of the SDC"
puts $summary ""
puts $summary [format "%-32s %10s" item value]
# A later search frees the paths of an earlier one, so each is read at once
proc slacks {paths} {
    lmap path $paths { get_property $path slack }
}

set worst_setup [tcl::mathfunc::min {*}[slacks [find_timing_paths -path_delay max -scenes slow]]]
# Endpoints within this slack are listed by unit, failing or not
set unit_slack 0.5
set critical {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $unit_slack] {
    lappend critical [list [get_property $path endpoint] [get_property $path startpoint] \
                          [get_property $path slack]]
}
set failing [lmap path $critical { if {[lindex $path 2] < 0} { set path } else continue }]
set tns 0.0
foreach path $failing { set tns [expr {$tns + [lindex $path 2]}] }
puts $summary [format "%-32s %10.3f" "setup WNS, slow (ns)" $worst_setup]
puts $summary [format "%-32s %10.3f" "setup TNS, slow (ns)" $tns]
puts $summary [format "%-32s %10d" "failing endpoints, slow" [llength $failing]]
foreach corner {slow fast} {
    set worst [tcl::mathfunc::min {*}[slacks [find_timing_paths -path_delay min -scenes $corner]]]
    puts $summary [format "%-32s %10.3f" "hold WNS, $corner (ns)" $worst]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $summary [format "%-32s %10d" "instances" [llength [$block getInsts]]]
puts $summary [format "%-32s %10.0f" "cell area (um2)" $cell_area]
puts $summary [format "%-32s %10.1f" "utilization (%)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary ""
close $summary
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_dir/place_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $report_dir/place_timing.txt

# Endpoints by unit, the hierarchy above each endpoint's register
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "(ports)" }
    set inst [lindex [split $name /] 0]
    set dot [string last . $inst]
    expr {$dot < 0 ? "(top)" : [string range $inst 0 [expr {$dot - 1}]]}
}

set units {}
foreach path $critical {
    lassign $path endpoint startpoint slack
    set unit [unit_of $endpoint]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0 0.0 $slack $endpoint $startpoint]
    }
    lassign [dict get $units $unit] near count tns worst worst_end worst_start
    if {$slack < $worst} { lassign [list $slack $endpoint $startpoint] worst worst_end worst_start }
    if {$slack < 0} {
        incr count
        set tns [expr {$tns + $slack}]
    }
    dict set units $unit [list [incr near] $count $tns $worst $worst_end $worst_start]
}
set by_unit [open $report_dir/place_units.txt w]
puts $by_unit "setup, slow corner: endpoints under $unit_slack ns of slack by unit, worst first"
puts $by_unit ""
puts $by_unit [format "%-40s %7s %7s %9s %9s  %s" unit "< $unit_slack" failing "WNS (ns)" "TNS (ns)" \
                   "worst path"]
set rows [lsort -real -index 4 [lmap {unit row} $units { list $unit {*}$row }]]
foreach row $rows {
    lassign $row unit near count tns worst worst_end worst_start
    puts $by_unit [format "%-40s %7d %7d %9.3f %9.2f  %s -> %s" $unit $near $count $worst $tns \
                       [get_full_name $worst_start] [get_full_name $worst_end]]
}
close $by_unit
set paths [open $report_dir/place_unit_paths.txt w]
close $paths
foreach row $rows {
    report_checks -path_delay max -scenes slow -to [lindex $row 5] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report_dir/place_unit_paths.txt
}

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.txt
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
