name,figure,value
hirta_mtm,bench_event_interval_cycles,20
hirta_mtm,bench_latency_cycles,30
hirta_mtm,bench_random_interval_cycles,28.13
hirta_mtm,bench_workload_end_ns,1369.4
hirta_mtm,bench_workload_start_ns,580.6
hirta_mtm,cell_area_um2,20029.8
hirta_mtm,core_area_um2,48095.8
hirta_mtm,die_area_um2,50047.9
hirta_mtm,excepted_endpoints,364
hirta_mtm,exceptions,22
hirta_mtm,hold_slack_ns,0.007631
hirta_mtm,max_delays_ns,0.8696
hirta_mtm,period_ns,0.909
hirta_mtm,power_mw,85.7522
hirta_mtm,setup_slack_ns,0.055219
hirta_mtm,synth_cells,107725
hirta_mtm,timed_endpoints,135748
hirta_mtm,wire_length_um,1.09997e+06
hirta_mtm_1250,bench_event_interval_cycles,20
hirta_mtm_1250,bench_latency_cycles,30
hirta_mtm_1250,bench_random_interval_cycles,28.13
hirta_mtm_1250,bench_workload_end_ns,1369.4
hirta_mtm_1250,bench_workload_start_ns,580.6
hirta_mtm_1250,cell_area_um2,20029.8
hirta_mtm_1250,core_area_um2,48095.8
hirta_mtm_1250,die_area_um2,50047.9
hirta_mtm_1250,excepted_endpoints,364
hirta_mtm_1250,exceptions,22
hirta_mtm_1250,hold_slack_ns,0.007631
hirta_mtm_1250,max_delays_ns,0.8696
hirta_mtm_1250,period_ns,0.8
hirta_mtm_1250,power_mw,97.1827
hirta_mtm_1250,setup_slack_ns,0.016167
hirta_mtm_1250,synth_cells,107725
hirta_mtm_1250,timed_endpoints,135748
hirta_mtm_1250,wire_length_um,1.09997e+06
hirta_mtm_compact,bench_event_interval_cycles,20
hirta_mtm_compact,bench_latency_cycles,30
hirta_mtm_compact,bench_random_interval_cycles,28.13
hirta_mtm_compact,bench_workload_end_ns,1369.4
hirta_mtm_compact,bench_workload_start_ns,580.6
hirta_mtm_compact,cell_area_um2,20119.4
hirta_mtm_compact,core_area_um2,38009.7
hirta_mtm_compact,die_area_um2,39750.9
hirta_mtm_compact,excepted_endpoints,364
hirta_mtm_compact,exceptions,22
hirta_mtm_compact,hold_slack_ns,0.010368
hirta_mtm_compact,max_delays_ns,0.8696
hirta_mtm_compact,period_ns,0.909
hirta_mtm_compact,power_mw,86.4726
hirta_mtm_compact,setup_slack_ns,0.070632
hirta_mtm_compact,synth_cells,107725
hirta_mtm_compact,timed_endpoints,135748
hirta_mtm_compact,wire_length_um,1.03043e+06
hirta_mtm_eco,bench_event_interval_cycles,20
hirta_mtm_eco,bench_latency_cycles,30
hirta_mtm_eco,bench_random_interval_cycles,28.13
hirta_mtm_eco,bench_workload_end_ns,1369.4
hirta_mtm_eco,bench_workload_start_ns,580.6
hirta_mtm_eco,cell_area_um2,20029.8
hirta_mtm_eco,core_area_um2,48095.8
hirta_mtm_eco,die_area_um2,50047.9
hirta_mtm_eco,excepted_endpoints,364
hirta_mtm_eco,exceptions,22
hirta_mtm_eco,hold_slack_ns,0.007631
hirta_mtm_eco,max_delays_ns,0.8696
hirta_mtm_eco,period_ns,0.8696
hirta_mtm_eco,power_mw,89.546
hirta_mtm_eco,setup_slack_ns,0.015819
hirta_mtm_eco,synth_cells,107725
hirta_mtm_eco,timed_endpoints,135748
hirta_mtm_eco,wire_length_um,1.09997e+06
