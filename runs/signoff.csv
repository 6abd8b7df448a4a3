name,figure,value
otdoa_rx,bench_lanes,2
otdoa_rx,bench_profile_cycles,73728
otdoa_rx,cell_area_um2,1.57367e+06
otdoa_rx,core_area_um2,4.68553e+06
otdoa_rx,die_area_um2,4.80662e+06
otdoa_rx,excepted_endpoints,2330
otdoa_rx,exceptions,18
otdoa_rx,hold_slack_ns,0.032675
otdoa_rx,max_delays_ns,81.062
otdoa_rx,period_ns,8.51
otdoa_rx,power_mw,20.3944
otdoa_rx,profile_lane_cycles,147456
otdoa_rx,setup_slack_ns,0.03877
otdoa_rx,synth_cells,80552
otdoa_rx,timed_endpoints,42261
otdoa_rx,wire_length_um,5.40824e+06
otdoa_rx_clip,bench_lanes,2
otdoa_rx_clip,bench_profile_cycles,73728
otdoa_rx_clip,cell_area_um2,1.57744e+06
otdoa_rx_clip,core_area_um2,4.68553e+06
otdoa_rx_clip,die_area_um2,4.80662e+06
otdoa_rx_clip,eco_cells_changed,68
otdoa_rx_clip,excepted_endpoints,2352
otdoa_rx_clip,exceptions,20
otdoa_rx_clip,hold_slack_ns,0.026897
otdoa_rx_clip,max_delays_ns,81.062
otdoa_rx_clip,period_ns,8.51
otdoa_rx_clip,power_mw,20.4671
otdoa_rx_clip,profile_lane_cycles,147456
otdoa_rx_clip,setup_slack_ns,0.022988
otdoa_rx_clip,synth_cells,81029
otdoa_rx_clip,timed_endpoints,42347
otdoa_rx_clip,wire_length_um,5.4559e+06
