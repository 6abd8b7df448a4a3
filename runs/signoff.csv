name,figure,value
otdoa_rx,bench_lanes,2
otdoa_rx,bench_profile_cycles,73728
otdoa_rx,cell_area_um2,1.22925e+06
otdoa_rx,core_area_um2,4.6203e+06
otdoa_rx,die_area_um2,4.74055e+06
otdoa_rx,excepted_endpoints,2424
otdoa_rx,exceptions,18
otdoa_rx,hold_slack_ns,-0.014897
otdoa_rx,max_delays_ns,81.062
otdoa_rx,period_ns,8.51
otdoa_rx,power_mw,27.9352
otdoa_rx,profile_lane_cycles,147456
otdoa_rx,setup_slack_ns,-0.649607
otdoa_rx,synth_cells,60601
otdoa_rx,timed_endpoints,33818
otdoa_rx,wire_length_um,4.51239e+06
