# ----------------------------------------------------------------------------
# route.tcl : global routing and repair of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design and parasitics
# ============================================================================
read_views
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_layer_parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_buf_1}
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Timing summary
# ============================================================================
# Both test ports are held for the figures, and scan_en is freed again for
# the next repair.
proc slacks {paths} {
    lmap path $paths { get_property $path slack }
}

proc worst_and_total {side corner} {
    set worst [tcl::mathfunc::min {*}[slacks [find_timing_paths -path_delay $side -scenes $corner]]]
    set total 0.0
    set count 0
    foreach slack [slacks [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                               -endpoint_path_count 1 -slack_max 0.0]] {
        set total [expr {$total + $slack}]
        incr count
    }
    list $worst $total $count
}

proc timing_summary {file title} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set summary [open $file w]
    puts $summary $title
    puts $summary ""
    puts $summary [format "%-32s %10s %10s %10s" item WNS TNS endpoints]
    foreach side {max min} {
        foreach corner {slow fast} {
            lassign [worst_and_total $side $corner] worst total count
            puts $summary [format "%-32s %10.3f %10.3f %10d" \
                               "[expr {$side eq "max" ? "setup" : "hold"}], $corner (ns)" $worst $total $count]
        }
    }
    close $summary
    unset_case_analysis [get_ports scan_en]
}

proc setup_wns {} {
    set_case_analysis 0 [get_ports scan_en]
    set worst [lindex [worst_and_total max slow] 0]
    unset_case_analysis [get_ports scan_en]
    return $worst
}

set route_anyway [expr {[info exists ::env(ROUTE_ANYWAY)] && $::env(ROUTE_ANYWAY)}]

# ============================================================================
# Antenna diodes at the SRAMs
# ============================================================================
# The SRAM LEFs carry no antenna values, so check_antennas passes nets that
# break the rule in the GDS. A diode goes beside every macro input and
# beside every gate that a macro drives. Tie nets are short and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count  0

proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}

proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_net $net]} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                lassign [[$sink getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna diodes at the SRAMs: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Global routing
# ============================================================================
# Wider than the placer's on Metal2 and Metal3, which leaves the detailed
# router room on its crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

pin_access
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
timing_summary $report_dir/route_global_initial.txt "func mode at global route before repair"

set initial_wns [setup_wns]
puts [format "global route before repair: setup WNS slow %.3f ns" $initial_wns]

# ============================================================================
# Repair at global route
# ============================================================================
# Placement parasitics read optimistic here, so setup and hold are repaired
# once more on the global routes, and the moved cells are routed again.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt

estimate_parasitics -global_routing

# Repair on global routes took run 05 from -1.02 to -0.18 ns in 20 minutes.
# A worse start once slews are repaired points back at placement, so the run
# stops here and keeps the routed database for inspection. The gate follows
# the electrical repair, because one unbuffered net read -1.68 ns before it
# and -1.37 ns after it in a trial of run r10. It counts the endpoints beyond
# route_repair_limit rather than the worst one: in run r24 a single xnor2_1
# net that detours round a macro row read -2.70 ns, and setup repair took it
# to -0.09 ns in a minute. ROUTE_ANYWAY=1 overrides this gate and the one
# before detailed routing.
set route_repair_limit     -1.5
set route_repair_endpoints 20
set_case_analysis 0 [get_ports scan_en]
set repaired_wns [lindex [worst_and_total max slow] 0]
set repaired_far 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $route_repair_limit] {
    incr repaired_far
}
unset_case_analysis [get_ports scan_en]
puts [format "global route after electrical repair: setup WNS slow %.3f ns, %d endpoints beyond %.1f ns" \
          $repaired_wns $repaired_far $route_repair_limit]
if {!$route_anyway && $repaired_far > $route_repair_endpoints} {
    write_db $build_dir/5_1_grt_stopped.odb
    error "setup at global route beyond repair, see $report_dir/route_global_initial.txt"
}

repair_timing -setup -setup_margin 0.05 -max_utilization $repair_max_util -repair_tns $repair_tns
repair_timing -hold -hold_margin 0.05 -max_utilization $repair_max_util

# The SRAM pins are buffered after hold repair, which would otherwise put
# its delay cells between these buffers and the pins.
global_route -start_incremental
source flow/pin_limits.tcl
puts "SRAM pin limits repaired: [repair_pin_limits $report_dir/route_limits.txt route_limit_buffer]"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
global_connect

# ============================================================================
# Antennas
# ============================================================================
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas_global.txt
global_connect

# ============================================================================
# Global route reports
# ============================================================================
estimate_parasitics -global_routing
timing_summary $report_dir/route_global_timing.txt "func mode at global route, global route parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/route_global_setup_paths.txt
# ============================================================================
# Gate before detailed routing
# ============================================================================
# Detailed routing takes most of an hour here, so it starts only within
# 0.5 ns of setup at the slow corner. Overflow needs no test, because
# global_route stops on it (GRT-0116).
set route_wns_limit -0.5
set global_wns [setup_wns]
puts [format "global route after repair: setup WNS slow %.3f ns" $global_wns]
if {!$route_anyway && $global_wns < $route_wns_limit} {
    write_db $build_dir/5_1_grt_stopped.odb
    error "global route not ready for detailed routing"
}

write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
