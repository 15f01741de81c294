name,figure,value
let_builder,bench_descent_cycles,7
let_builder,bench_sibling_stall_cycles,0
let_builder,bench_stream_gap_cycles,1
let_builder,bench_workload_cycles,3618
let_builder,bench_workload_end_ns,4292
let_builder,bench_workload_flits_sent,1862
let_builder,bench_workload_nodes_tested,816
let_builder,bench_workload_start_ns,36
let_builder,cell_area_um2,6135.32
let_builder,core_area_um2,40519.9
let_builder,die_area_um2,41509.5
let_builder,excepted_endpoints,324
let_builder,exceptions,6
let_builder,hold_slack_ns,0.007575
let_builder,max_delays_ns,1.176
let_builder,period_ns,1.176
let_builder,power_mw,64.8952
let_builder,setup_slack_ns,0.073473
let_builder,synth_cells,31367
let_builder,timed_endpoints,39110
let_builder,wire_length_um,443828
let_builder_1ghz,bench_descent_cycles,7
let_builder_1ghz,bench_sibling_stall_cycles,0
let_builder_1ghz,bench_stream_gap_cycles,1
let_builder_1ghz,bench_workload_cycles,3655
let_builder_1ghz,bench_workload_end_ns,3688
let_builder_1ghz,bench_workload_flits_sent,1862
let_builder_1ghz,bench_workload_nodes_tested,816
let_builder_1ghz,bench_workload_start_ns,32
let_builder_1ghz,cell_area_um2,6227.34
let_builder_1ghz,core_area_um2,40519.9
let_builder_1ghz,die_area_um2,41509.5
let_builder_1ghz,excepted_endpoints,324
let_builder_1ghz,exceptions,6
let_builder_1ghz,hold_slack_ns,0.008858
let_builder_1ghz,max_delays_ns,1
let_builder_1ghz,period_ns,1
let_builder_1ghz,power_mw,76.6744
let_builder_1ghz,setup_slack_ns,0.050323
let_builder_1ghz,synth_cells,32739
let_builder_1ghz,timed_endpoints,39110
let_builder_1ghz,wire_length_um,451961
let_builder_2k,bench_descent_cycles,7
let_builder_2k,bench_large_tree_cycles,6009
let_builder_2k,bench_sibling_stall_cycles,0
let_builder_2k,bench_stream_gap_cycles,1
let_builder_2k,bench_workload_cycles,3618
let_builder_2k,bench_workload_end_ns,4292
let_builder_2k,bench_workload_flits_sent,1862
let_builder_2k,bench_workload_nodes_tested,816
let_builder_2k,bench_workload_start_ns,36
let_builder_2k,cell_area_um2,6669.1
let_builder_2k,core_area_um2,65220
let_builder_2k,die_area_um2,66786.6
let_builder_2k,excepted_endpoints,326
let_builder_2k,exceptions,6
let_builder_2k,hold_slack_ns,0.009633
let_builder_2k,max_delays_ns,1.176
let_builder_2k,period_ns,1.176
let_builder_2k,power_mw,39.4942
let_builder_2k,setup_slack_ns,0.07018
let_builder_2k,synth_cells,32722
let_builder_2k,timed_endpoints,42440
let_builder_2k,wire_length_um,624726
let_builder_compact,bench_descent_cycles,7
let_builder_compact,bench_sibling_stall_cycles,0
let_builder_compact,bench_stream_gap_cycles,1
let_builder_compact,bench_workload_cycles,3618
let_builder_compact,bench_workload_end_ns,4292
let_builder_compact,bench_workload_flits_sent,1862
let_builder_compact,bench_workload_nodes_tested,816
let_builder_compact,bench_workload_start_ns,36
let_builder_compact,cell_area_um2,6253.22
let_builder_compact,core_area_um2,32178.3
let_builder_compact,die_area_um2,33206.8
let_builder_compact,excepted_endpoints,324
let_builder_compact,exceptions,6
let_builder_compact,hold_slack_ns,0.008155
let_builder_compact,max_delays_ns,1.176
let_builder_compact,period_ns,1.176
let_builder_compact,power_mw,39.1554
let_builder_compact,setup_slack_ns,0.064836
let_builder_compact,synth_cells,31263
let_builder_compact,timed_endpoints,39218
let_builder_compact,wire_length_um,422645
let_builder_eco1,bench_descent_cycles,7
let_builder_eco1,bench_sibling_stall_cycles,0
let_builder_eco1,bench_stream_gap_cycles,1
let_builder_eco1,bench_workload_cycles,3618
let_builder_eco1,bench_workload_end_ns,4292
let_builder_eco1,bench_workload_flits_sent,1862
let_builder_eco1,bench_workload_nodes_tested,816
let_builder_eco1,bench_workload_start_ns,36
let_builder_eco1,cell_area_um2,6135.32
let_builder_eco1,core_area_um2,40519.9
let_builder_eco1,die_area_um2,41509.5
let_builder_eco1,excepted_endpoints,324
let_builder_eco1,exceptions,6
let_builder_eco1,hold_slack_ns,0.007575
let_builder_eco1,max_delays_ns,1.176
let_builder_eco1,period_ns,1.176
let_builder_eco1,power_mw,64.8955
let_builder_eco1,setup_slack_ns,0.073458
let_builder_eco1,synth_cells,31313
let_builder_eco1,timed_endpoints,39110
let_builder_eco1,wire_length_um,444073
let_builder_eco2,bench_descent_cycles,7
let_builder_eco2,bench_sibling_stall_cycles,0
let_builder_eco2,bench_stream_gap_cycles,1
let_builder_eco2,bench_workload_cycles,3618
let_builder_eco2,bench_workload_end_ns,4292
let_builder_eco2,bench_workload_flits_sent,1862
let_builder_eco2,bench_workload_nodes_tested,816
let_builder_eco2,bench_workload_start_ns,36
let_builder_eco2,cell_area_um2,6255.62
let_builder_eco2,core_area_um2,32178.3
let_builder_eco2,die_area_um2,33206.8
let_builder_eco2,excepted_endpoints,324
let_builder_eco2,exceptions,6
let_builder_eco2,hold_slack_ns,0.008155
let_builder_eco2,max_delays_ns,1.176
let_builder_eco2,period_ns,1.176
let_builder_eco2,power_mw,39.1557
let_builder_eco2,setup_slack_ns,0.06483
let_builder_eco2,synth_cells,31382
let_builder_eco2,timed_endpoints,39218
let_builder_eco2,wire_length_um,422825
let_builder_eco2_metal,bench_descent_cycles,7
let_builder_eco2_metal,bench_sibling_stall_cycles,0
let_builder_eco2_metal,bench_stream_gap_cycles,1
let_builder_eco2_metal,bench_workload_cycles,3618
let_builder_eco2_metal,bench_workload_end_ns,4292
let_builder_eco2_metal,bench_workload_flits_sent,1862
let_builder_eco2_metal,bench_workload_nodes_tested,816
let_builder_eco2_metal,bench_workload_start_ns,36
let_builder_eco2_metal,cell_area_um2,6255.62
let_builder_eco2_metal,core_area_um2,32178.3
let_builder_eco2_metal,die_area_um2,33206.8
let_builder_eco2_metal,excepted_endpoints,324
let_builder_eco2_metal,exceptions,6
let_builder_eco2_metal,hold_slack_ns,0.008155
let_builder_eco2_metal,max_delays_ns,1.176
let_builder_eco2_metal,period_ns,1.176
let_builder_eco2_metal,power_mw,39.1557
let_builder_eco2_metal,setup_slack_ns,0.06483
let_builder_eco2_metal,synth_cells,31667
let_builder_eco2_metal,timed_endpoints,39218
let_builder_eco2_metal,wire_length_um,422823
let_builder_lp,bench_descent_cycles,7
let_builder_lp,bench_sibling_stall_cycles,0
let_builder_lp,bench_stream_gap_cycles,1
let_builder_lp,bench_workload_cycles,3618
let_builder_lp,bench_workload_end_ns,4292
let_builder_lp,bench_workload_flits_sent,1862
let_builder_lp,bench_workload_nodes_tested,816
let_builder_lp,bench_workload_start_ns,36
let_builder_lp,cell_area_um2,6290.92
let_builder_lp,core_area_um2,40519.9
let_builder_lp,die_area_um2,41509.5
let_builder_lp,excepted_endpoints,324
let_builder_lp,exceptions,6
let_builder_lp,hold_slack_ns,0.010584
let_builder_lp,max_delays_ns,1.176
let_builder_lp,period_ns,1.176
let_builder_lp,power_mw,39.2509
let_builder_lp,setup_slack_ns,0.05794
let_builder_lp,synth_cells,31263
let_builder_lp,timed_endpoints,39218
let_builder_lp,wire_length_um,448519
