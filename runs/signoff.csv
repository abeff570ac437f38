name,figure,value
calella_rmc,bench_credit_latency_cycles,11
calella_rmc,bench_cycles_per_event,2
calella_rmc,bench_idle_end_ns,16693.1
calella_rmc,bench_idle_start_ns,6200
calella_rmc,bench_workload_end_ns,41365.2
calella_rmc,bench_workload_start_ns,27702.1
calella_rmc,cell_area_um2,3370.93
calella_rmc,core_area_um2,251934
calella_rmc,die_area_um2,253507
calella_rmc,excepted_endpoints,4508
calella_rmc,exceptions,13
calella_rmc,hold_slack_ns,0.010059
calella_rmc,max_delays_ns,35.124
calella_rmc,period_ns,0.854
calella_rmc,power_mw,371.778
calella_rmc,setup_slack_ns,0.027937
calella_rmc,synth_cells,14293
calella_rmc,timed_endpoints,36084
calella_rmc,wire_length_um,395864
rmc_slice,bench_credit_latency_cycles,11
rmc_slice,bench_cycles_per_event,2
rmc_slice,bench_idle_end_ns,16693.1
rmc_slice,bench_idle_start_ns,6200
rmc_slice,bench_workload_end_ns,41365.2
rmc_slice,bench_workload_start_ns,27702.1
rmc_slice,cell_area_um2,5298.34
rmc_slice,core_area_um2,51963.1
rmc_slice,die_area_um2,52689.8
rmc_slice,excepted_endpoints,896
rmc_slice,exceptions,3
rmc_slice,hold_slack_ns,0.012162
rmc_slice,max_delays_ns,10.854
rmc_slice,period_ns,0.854
rmc_slice,power_mw,84.3931
rmc_slice,setup_slack_ns,0.01992
rmc_slice,synth_cells,29967
rmc_slice,timed_endpoints,43250
rmc_slice,wire_length_um,466351
