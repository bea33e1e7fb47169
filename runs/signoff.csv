name,figure,value
det_group,bench_hit_latency_cycles,12
det_group,cell_area_um2,934890
det_group,core_area_um2,2.11326e+06
det_group,die_area_um2,2.14842e+06
det_group,excepted_endpoints,0
det_group,exceptions,2
det_group,hold_slack_ns,0.082568
det_group,period_ns,8.68
det_group,power_mw,16.7103
det_group,setup_slack_ns,0.273102
det_group,synth_cells,34951
det_group,timed_endpoints,82269
det_group,wire_length_um,2.94976e+06
tralee_rx,bench_frame_cycles,4193
tralee_rx,bench_header_cycles,244
tralee_rx,cell_area_um2,1.08257e+06
tralee_rx,core_area_um2,1.20707e+07
tralee_rx,die_area_um2,1.21284e+07
tralee_rx,excepted_endpoints,364
tralee_rx,exceptions,11
tralee_rx,hold_slack_ns,0.100166
tralee_rx,max_delays_ns,61.7
tralee_rx,period_ns,8.68
tralee_rx,power_mw,131.768
tralee_rx,setup_slack_ns,0.030681
tralee_rx,synth_cells,54712
tralee_rx,timed_endpoints,61379
tralee_rx,wire_length_um,4.95013e+06
