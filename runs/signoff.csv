name,figure,value
det_group,bench_hit_latency_cycles,12
det_group,bench_window_end_ns,1.63169e+06
det_group,bench_window_start_ns,579573
det_group,cell_area_um2,952362
det_group,core_area_um2,2.11326e+06
det_group,die_area_um2,2.14842e+06
det_group,excepted_endpoints,0
det_group,exceptions,2
det_group,hold_slack_ns,0.09663
det_group,period_ns,8.68
det_group,power_mw,15.9434
det_group,setup_slack_ns,0.236875
det_group,synth_cells,35504
det_group,timed_endpoints,84018
det_group,wire_length_um,3.03801e+06
det_group_eco1,bench_hit_latency_cycles,12
det_group_eco1,cell_area_um2,953219
det_group_eco1,core_area_um2,2.11326e+06
det_group_eco1,die_area_um2,2.14842e+06
det_group_eco1,excepted_endpoints,0
det_group_eco1,exceptions,2
det_group_eco1,hold_slack_ns,0.061937
det_group_eco1,period_ns,8.68
det_group_eco1,power_mw,15.8744
det_group_eco1,setup_slack_ns,0.650646
det_group_eco1,synth_cells,35504
det_group_eco1,timed_endpoints,84006
det_group_eco1,wire_length_um,3.10004e+06
tralee_rx,bench_frame_cycles,4193
tralee_rx,bench_header_cycles,244
tralee_rx,bench_window_end_ns,340078
tralee_rx,bench_window_start_ns,2649
tralee_rx,cell_area_um2,1.08877e+06
tralee_rx,core_area_um2,1.20707e+07
tralee_rx,die_area_um2,1.21284e+07
tralee_rx,die_aspect_ratio,1.29951
tralee_rx,excepted_endpoints,284
tralee_rx,exceptions,11
tralee_rx,hold_slack_ns,0.110464
tralee_rx,max_delays_ns,61.7
tralee_rx,period_ns,8.68
tralee_rx,power_mw,130.368
tralee_rx,setup_slack_ns,0.300976
tralee_rx,synth_cells,54691
tralee_rx,timed_endpoints,61352
tralee_rx,wire_length_um,4.97496e+06
tralee_rx_eco1,bench_frame_cycles,4193
tralee_rx_eco1,bench_header_cycles,244
tralee_rx_eco1,cell_area_um2,1.08971e+06
tralee_rx_eco1,core_area_um2,1.20707e+07
tralee_rx_eco1,die_area_um2,1.21284e+07
tralee_rx_eco1,die_aspect_ratio,1.29951
tralee_rx_eco1,excepted_endpoints,272
tralee_rx_eco1,exceptions,11
tralee_rx_eco1,hold_slack_ns,0.083946
tralee_rx_eco1,max_delays_ns,61.7
tralee_rx_eco1,period_ns,8.68
tralee_rx_eco1,power_mw,129.954
tralee_rx_eco1,setup_slack_ns,0.093036
tralee_rx_eco1,synth_cells,54689
tralee_rx_eco1,timed_endpoints,61339
tralee_rx_eco1,wire_length_um,5.00404e+06
