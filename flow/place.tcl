# ----------------------------------------------------------------------------
# place.tcl : global and detailed placement of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design and parasitics
# ============================================================================
read_views
read_corner_libs $place_corner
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
# no register needs
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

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
# Electrical repair
# ============================================================================
# The kit limits fanout to 8, so every wide net is buffered here.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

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
    lassign $spare_room width height
    set x0 [expr {$anchor_x + round(5.0 * $dbu)}]
    set y0 $anchor_y
    set blockage [odb::dbBlockage_create $block $x0 $y0 \
                      [expr {$x0 + round($width * $dbu)}] [expr {$y0 + round($height * $dbu)}]]
    puts [format "spares of %s: %d gates at (%.1f, %.1f)" $unit $index \
              [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}

foreach unit $spare_units { add_spares $unit }
set_dont_touch [get_cells spare_*]

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

set timing [open $report_dir/place_timing.txt w]
puts $timing "func mode, slow corner, placement parasitics, derates and uncertainty of the SDC"
close $timing
report_worst_slack -max -digits 3 >> $report_dir/place_timing.txt
report_tns -digits 3 >> $report_dir/place_timing.txt
report_worst_slack -min -digits 3 >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 1 -format end >> $report_dir/place_timing.txt

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.txt
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
