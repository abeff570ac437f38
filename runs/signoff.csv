name,figure,value
calella_rmc,bench_credit_latency_cycles,11
calella_rmc,bench_cycles_per_event,2
calella_rmc,bench_idle_end_ns,17033.9
calella_rmc,bench_idle_start_ns,6540
calella_rmc,bench_workload_end_ns,41365.2
calella_rmc,bench_workload_start_ns,27702.1
calella_rmc,cell_area_um2,3493.13
calella_rmc,core_area_um2,242488
calella_rmc,die_area_um2,244038
calella_rmc,excepted_endpoints,4888
calella_rmc,exceptions,13
calella_rmc,hold_slack_ns,0.010486
calella_rmc,max_delays_ns,35.124
calella_rmc,period_ns,0.854
calella_rmc,power_mw,371.585
calella_rmc,setup_slack_ns,0.008186
calella_rmc,synth_cells,14159
calella_rmc,timed_endpoints,36252
calella_rmc,wire_length_um,400699
calella_rmc_eco,bench_credit_latency_cycles,11
calella_rmc_eco,bench_cycles_per_event,2
calella_rmc_eco,bench_idle_end_ns,17033.9
calella_rmc_eco,bench_idle_start_ns,6540
calella_rmc_eco,bench_workload_end_ns,41365.2
calella_rmc_eco,bench_workload_start_ns,27702.1
calella_rmc_eco,cell_area_um2,3493.13
calella_rmc_eco,core_area_um2,242488
calella_rmc_eco,die_area_um2,244038
calella_rmc_eco,excepted_endpoints,4888
calella_rmc_eco,exceptions,13
calella_rmc_eco,hold_slack_ns,0.010487
calella_rmc_eco,max_delays_ns,35.124
calella_rmc_eco,period_ns,0.854
calella_rmc_eco,power_mw,371.585
calella_rmc_eco,setup_slack_ns,0.009388
calella_rmc_eco,synth_cells,14159
calella_rmc_eco,timed_endpoints,36252
calella_rmc_eco,wire_length_um,400709
rmc_slice,bench_credit_latency_cycles,11
rmc_slice,bench_cycles_per_event,2
rmc_slice,bench_idle_end_ns,17033.9
rmc_slice,bench_idle_start_ns,6540
rmc_slice,bench_workload_end_ns,41365.2
rmc_slice,bench_workload_start_ns,27702.1
rmc_slice,cell_area_um2,5426.52
rmc_slice,core_area_um2,49676.7
rmc_slice,die_area_um2,50391.9
rmc_slice,excepted_endpoints,896
rmc_slice,exceptions,3
rmc_slice,hold_slack_ns,0.011495
rmc_slice,max_delays_ns,10.854
rmc_slice,period_ns,0.854
rmc_slice,power_mw,84.2364
rmc_slice,setup_slack_ns,0.021911
rmc_slice,synth_cells,30397
rmc_slice,timed_endpoints,43254
rmc_slice,wire_length_um,525406
