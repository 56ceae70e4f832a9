name,figure,value
millpond_shr,bench_cycles,58480
millpond_shr,bench_latency_cycles,28
millpond_shr,bench_pixels_per_clock,2
millpond_shr,bench_workload_end_ns,49068
millpond_shr,bench_workload_start_ns,4470
millpond_shr,cell_area_um2,9006.58
millpond_shr,core_area_um2,56369.8
millpond_shr,die_area_um2,58652.2
millpond_shr,excepted_endpoints,7156
millpond_shr,exceptions,28
millpond_shr,hold_slack_ns,0.007979
millpond_shr,latency_spread_cycles,0
millpond_shr,max_delays_ns,10.8417
millpond_shr,period_ns,0.8417
millpond_shr,power_mw,68.4476
millpond_shr,setup_slack_ns,0.025429
millpond_shr,synth_cells,47344
millpond_shr,timed_endpoints,52775
millpond_shr,wire_length_um,455714
millpond_shr_1250,bench_cycles,58773
millpond_shr_1250,bench_latency_cycles,28
millpond_shr_1250,bench_pixels_per_clock,2
millpond_shr_1250,bench_workload_end_ns,46843
millpond_shr_1250,bench_workload_start_ns,4470
millpond_shr_1250,cell_area_um2,9127.3
millpond_shr_1250,core_area_um2,56369.8
millpond_shr_1250,die_area_um2,58652.2
millpond_shr_1250,excepted_endpoints,7156
millpond_shr_1250,exceptions,28
millpond_shr_1250,hold_slack_ns,0.008978
millpond_shr_1250,latency_spread_cycles,0
millpond_shr_1250,max_delays_ns,11.6417
millpond_shr_1250,period_ns,0.8
millpond_shr_1250,power_mw,72.3246
millpond_shr_1250,setup_slack_ns,0.022412
millpond_shr_1250,synth_cells,48788
millpond_shr_1250,timed_endpoints,52775
millpond_shr_1250,wire_length_um,460235
millpond_shr_4k,bench_cycles,111152
millpond_shr_4k,bench_latency_cycles,28
millpond_shr_4k,bench_pixels_per_clock,2
millpond_shr_4k,bench_workload_end_ns,93415
millpond_shr_4k,bench_workload_start_ns,4470
millpond_shr_4k,cell_area_um2,8663.79
millpond_shr_4k,core_area_um2,36998.8
millpond_shr_4k,die_area_um2,38847.5
millpond_shr_4k,excepted_endpoints,7156
millpond_shr_4k,exceptions,28
millpond_shr_4k,hold_slack_ns,0.003502
millpond_shr_4k,latency_spread_cycles,0
millpond_shr_4k,max_delays_ns,10.8417
millpond_shr_4k,period_ns,0.8417
millpond_shr_4k,power_mw,50.1859
millpond_shr_4k,setup_slack_ns,0.012368
millpond_shr_4k,synth_cells,46019
millpond_shr_4k,timed_endpoints,48543
millpond_shr_4k,wire_length_um,389503
millpond_shr_4k_split,bench_cycles,111152
millpond_shr_4k_split,bench_latency_cycles,28
millpond_shr_4k_split,bench_pixels_per_clock,2
millpond_shr_4k_split,bench_workload_end_ns,93415
millpond_shr_4k_split,bench_workload_start_ns,4470
millpond_shr_4k_split,cell_area_um2,8663.79
millpond_shr_4k_split,core_area_um2,36998.8
millpond_shr_4k_split,die_area_um2,38847.5
millpond_shr_4k_split,excepted_endpoints,7160
millpond_shr_4k_split,exceptions,30
millpond_shr_4k_split,hold_slack_ns,0.003499
millpond_shr_4k_split,latency_spread_cycles,0
millpond_shr_4k_split,max_delays_ns,10.8417
millpond_shr_4k_split,period_ns,0.8417
millpond_shr_4k_split,power_mw,50.1945
millpond_shr_4k_split,setup_slack_ns,0.012513
millpond_shr_4k_split,synth_cells,45871
millpond_shr_4k_split,timed_endpoints,48547
millpond_shr_4k_split,wire_length_um,392178
millpond_shr_chroma,bench_cycles,58480
millpond_shr_chroma,bench_latency_cycles,28
millpond_shr_chroma,bench_pixels_per_clock,2
millpond_shr_chroma,bench_workload_end_ns,49068
millpond_shr_chroma,bench_workload_start_ns,4470
millpond_shr_chroma,cell_area_um2,9006.58
millpond_shr_chroma,core_area_um2,56369.8
millpond_shr_chroma,die_area_um2,58652.2
millpond_shr_chroma,excepted_endpoints,7160
millpond_shr_chroma,exceptions,30
millpond_shr_chroma,hold_slack_ns,0.007979
millpond_shr_chroma,latency_spread_cycles,0
millpond_shr_chroma,max_delays_ns,10.8417
millpond_shr_chroma,period_ns,0.8417
millpond_shr_chroma,power_mw,68.4476
millpond_shr_chroma,setup_slack_ns,0.025429
millpond_shr_chroma,synth_cells,47292
millpond_shr_chroma,timed_endpoints,52779
millpond_shr_chroma,wire_length_um,456139
millpond_shr_eco,bench_cycles,58480
millpond_shr_eco,bench_latency_cycles,28
millpond_shr_eco,bench_pixels_per_clock,2
millpond_shr_eco,bench_workload_end_ns,49068
millpond_shr_eco,bench_workload_start_ns,4470
millpond_shr_eco,cell_area_um2,9009.86
millpond_shr_eco,core_area_um2,56369.8
millpond_shr_eco,die_area_um2,58652.2
millpond_shr_eco,excepted_endpoints,7160
millpond_shr_eco,exceptions,28
millpond_shr_eco,hold_slack_ns,0.007979
millpond_shr_eco,latency_spread_cycles,0
millpond_shr_eco,max_delays_ns,10.8417
millpond_shr_eco,period_ns,0.8417
millpond_shr_eco,power_mw,68.451
millpond_shr_eco,setup_slack_ns,0.025429
millpond_shr_eco,synth_cells,47744
millpond_shr_eco,timed_endpoints,52783
millpond_shr_eco,wire_length_um,456206
