=============
Run table
=============

Every run that decided something is listed below, with a record in the
folder of its name. Timing is at the slow corner with OCV and uncertainty;
hold before the clock tree uses ideal clocks. Overflow and DRC are given once
the run reaches global and detailed routing.

=================  ===========  ===========  ==========  ==========  ========  =====  ===========  ==================================
run                stage        WNS (ns)     TNS (ns)    hold (ns)   overflow  DRC    cell area    note
=================  ===========  ===========  ==========  ==========  ========  =====  ===========  ==================================
r01_first_synth    placement    -2.61        -149.6      -0.53       -         -      1.096 mm2    three lanes, no repair
r02_two_lanes      placement    -0.385       -5.40       -0.456      -         -      0.965 mm2    two lanes, RTL timing fixes
r03_lane_region    placement    -0.112       -0.46       -0.381      -         -      0.965 mm2    lane region, vector CORDIC
r03_lane_region    clock tree   -0.512       -13.54      -0.005      -         -      0.965 mm2    core clock spread 1.32 ns
r03_lane_region    global rte   -            -           -           stopped   -      0.965 mm2    no convergence after 37 passes
=================  ===========  ===========  ==========  ==========  ========  =====  ===========  ==================================
