# ----------------------------------------------------------------------------
# droute.tcl : detailed routing and antenna repair of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $threads

# ============================================================================
# Design and guides
# ============================================================================
read_views
read_db $build_dir/5_1_grt.odb
read_guides $build_dir/5_1_grt.guide
set_routing_layers -signal Metal1-$max_route_layer

# ============================================================================
# Detailed routing
# ============================================================================
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1

# One more round where the diodes did not suffice
if {[check_antennas -report_file $report_dir/route_antennas.txt] > 0} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    global_connect
    detailed_route \
        -output_drc $report_dir/route_drc.rpt \
        -droute_end_iter 20 \
        -verbose 1
    check_antennas -report_file $report_dir/route_antennas.txt
}

write_db $build_dir/5_route.odb
