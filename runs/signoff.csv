name,figure,value
tsu,bench_cycles,18272
tsu,bench_latency_cold_local_cycles,7
tsu,bench_latency_cold_remote_cycles,7
tsu,bench_latency_hot_cycles,7
tsu,bench_pipe_results_per_kcycle,4500
tsu,cell_area_um2,6395.5
tsu,core_area_um2,37365.3
tsu,die_area_um2,39102.5
tsu,excepted_endpoints,316
tsu,exceptions,14
tsu,hold_slack_ns,0.006963
tsu,max_delays_ns,0.69
tsu,period_ns,0.69
tsu,power_mw,223.142
tsu,setup_slack_ns,0.072019
tsu,synth_cells,28614
tsu,timed_endpoints,47258
tsu,wire_length_um,500250
tsu_1600,bench_cycles,20113
tsu_1600,bench_latency_cold_local_cycles,7
tsu_1600,bench_latency_cold_remote_cycles,7
tsu_1600,bench_latency_hot_cycles,7
tsu_1600,bench_pipe_results_per_kcycle,4500
tsu_1600,cell_area_um2,6511.3
tsu_1600,core_area_um2,37365.3
tsu_1600,die_area_um2,39102.5
tsu_1600,excepted_endpoints,316
tsu_1600,exceptions,14
tsu_1600,hold_slack_ns,0.009373
tsu_1600,max_delays_ns,0.625
tsu_1600,period_ns,0.625
tsu_1600,power_mw,246.632
tsu_1600,setup_slack_ns,0.029993
tsu_1600,synth_cells,28335
tsu_1600,timed_endpoints,47312
tsu_1600,wire_length_um,508568
tsu_1600_meco,bench_cycles,20113
tsu_1600_meco,bench_latency_cold_local_cycles,7
tsu_1600_meco,bench_latency_cold_remote_cycles,7
tsu_1600_meco,bench_latency_hot_cycles,7
tsu_1600_meco,bench_pipe_results_per_kcycle,4500
tsu_1600_meco,cell_area_um2,6511.3
tsu_1600_meco,core_area_um2,37365.3
tsu_1600_meco,die_area_um2,39102.5
tsu_1600_meco,excepted_endpoints,320
tsu_1600_meco,exceptions,14
tsu_1600_meco,hold_slack_ns,0.009373
tsu_1600_meco,max_delays_ns,0.625
tsu_1600_meco,period_ns,0.625
tsu_1600_meco,power_mw,246.676
tsu_1600_meco,setup_slack_ns,0.031879
tsu_1600_meco,synth_cells,28571
tsu_1600_meco,timed_endpoints,47312
tsu_1600_meco,wire_length_um,510391
tsu_eco,bench_cycles,18272
tsu_eco,bench_latency_cold_local_cycles,7
tsu_eco,bench_latency_cold_remote_cycles,7
tsu_eco,bench_latency_hot_cycles,7
tsu_eco,bench_pipe_results_per_kcycle,4500
tsu_eco,cell_area_um2,6392.57
tsu_eco,core_area_um2,37365.3
tsu_eco,die_area_um2,39102.5
tsu_eco,excepted_endpoints,316
tsu_eco,exceptions,14
tsu_eco,hold_slack_ns,0.007247
tsu_eco,max_delays_ns,0.69
tsu_eco,period_ns,0.69
tsu_eco,power_mw,223.272
tsu_eco,setup_slack_ns,0.064689
tsu_eco,synth_cells,28614
tsu_eco,timed_endpoints,47258
tsu_eco,wire_length_um,500414
tsu_eco2,bench_cycles,18365
tsu_eco2,bench_latency_cold_local_cycles,7
tsu_eco2,bench_latency_cold_remote_cycles,7
tsu_eco2,bench_latency_hot_cycles,7
tsu_eco2,bench_pipe_results_per_kcycle,4500
tsu_eco2,cell_area_um2,6408.58
tsu_eco2,core_area_um2,37365.3
tsu_eco2,die_area_um2,39102.5
tsu_eco2,excepted_endpoints,320
tsu_eco2,exceptions,14
tsu_eco2,hold_slack_ns,0.008303
tsu_eco2,max_delays_ns,0.69
tsu_eco2,period_ns,0.69
tsu_eco2,power_mw,223.274
tsu_eco2,setup_slack_ns,0.047014
tsu_eco2,synth_cells,28631
tsu_eco2,timed_endpoints,47298
tsu_eco2,wire_length_um,506715
tsu_h2,bench_cycles,13788
tsu_h2,bench_latency_cold_local_cycles,7
tsu_h2,bench_latency_cold_remote_cycles,7
tsu_h2,bench_latency_hot_cycles,7
tsu_h2,bench_pipe_results_per_kcycle,2500
tsu_h2,cell_area_um2,4639.36
tsu_h2,core_area_um2,34137.3
tsu_h2,die_area_um2,35798.7
tsu_h2,excepted_endpoints,320
tsu_h2,exceptions,14
tsu_h2,hold_slack_ns,0.00947
tsu_h2,max_delays_ns,0.69
tsu_h2,period_ns,0.69
tsu_h2,power_mw,154.745
tsu_h2,setup_slack_ns,0.061686
tsu_h2,synth_cells,20386
tsu_h2,timed_endpoints,33806
tsu_h2,wire_length_um,327336
