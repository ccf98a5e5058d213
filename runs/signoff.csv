name,figure,value
hyades_eq,bench_adapt_latency_cycles,9
hyades_eq,bench_eq_latency_cycles,6
hyades_eq,bench_load_latency_cycles,3
hyades_eq,bench_samples_per_cycle,4
hyades_eq,cell_area_um2,5225.79
hyades_eq,core_area_um2,29787.5
hyades_eq,die_area_um2,31387.8
hyades_eq,eq_latency_spread_cycles,0
hyades_eq,excepted_endpoints,304
hyades_eq,exceptions,18
hyades_eq,hold_slack_ns,0.010099
hyades_eq,max_delays_ns,14.8
hyades_eq,period_ns,0.8
hyades_eq,power_mw,68.6833
hyades_eq,setup_slack_ns,0.022962
hyades_eq,synth_cells,30604
hyades_eq,timed_endpoints,21416
hyades_eq,wire_length_um,321989
hyades_eq-err_count,bench_adapt_latency_cycles,9
hyades_eq-err_count,bench_eq_latency_cycles,6
hyades_eq-err_count,bench_load_latency_cycles,3
hyades_eq-err_count,bench_samples_per_cycle,4
hyades_eq-err_count,cell_area_um2,5361.61
hyades_eq-err_count,core_area_um2,29787.5
hyades_eq-err_count,die_area_um2,31387.8
hyades_eq-err_count,eq_latency_spread_cycles,0
hyades_eq-err_count,excepted_endpoints,304
hyades_eq-err_count,exceptions,18
hyades_eq-err_count,hold_slack_ns,0.01045
hyades_eq-err_count,max_delays_ns,14.8
hyades_eq-err_count,period_ns,0.8
hyades_eq-err_count,power_mw,68.8045
hyades_eq-err_count,setup_slack_ns,0.038323
hyades_eq-err_count,synth_cells,30726
hyades_eq-err_count,timed_endpoints,21414
hyades_eq-err_count,wire_length_um,328038
hyades_eq-sat_status,bench_adapt_latency_cycles,9
hyades_eq-sat_status,bench_eq_latency_cycles,6
hyades_eq-sat_status,bench_load_latency_cycles,3
hyades_eq-sat_status,bench_samples_per_cycle,4
hyades_eq-sat_status,cell_area_um2,5137.26
hyades_eq-sat_status,core_area_um2,29787.5
hyades_eq-sat_status,die_area_um2,31387.8
hyades_eq-sat_status,eq_latency_spread_cycles,0
hyades_eq-sat_status,excepted_endpoints,304
hyades_eq-sat_status,exceptions,18
hyades_eq-sat_status,hold_slack_ns,0.0102
hyades_eq-sat_status,max_delays_ns,14.941
hyades_eq-sat_status,period_ns,0.941
hyades_eq-sat_status,power_mw,111.956
hyades_eq-sat_status,setup_slack_ns,0.070264
hyades_eq-sat_status,synth_cells,29770
hyades_eq-sat_status,timed_endpoints,21206
hyades_eq-sat_status,wire_length_um,309208
