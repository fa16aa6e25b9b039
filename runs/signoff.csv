name,figure,value
egc_tile,bench_cells_per_event,1024
egc_tile,bench_clusters_per_event,14
egc_tile,bench_cycles_per_event,560
egc_tile,bench_latency_cycles,872
egc_tile,cell_area_um2,5336.38
egc_tile,core_area_um2,7667.91
egc_tile,die_area_um2,8055.62
egc_tile,excepted_endpoints,0
egc_tile,exceptions,1
egc_tile,hold_slack_ns,0.011596
egc_tile,period_ns,0.89285
egc_tile,power_mw,7.87465
egc_tile,setup_slack_ns,0.011508
egc_tile,synth_cells,30433
egc_tile,timed_endpoints,28299
egc_tile,wire_length_um,184298
egc_tile_vt,bench_cells_per_event,1024
egc_tile_vt,bench_clusters_per_event,14
egc_tile_vt,bench_cycles_per_event,560
egc_tile_vt,bench_latency_cycles,872
egc_tile_vt,cell_area_um2,5336.38
egc_tile_vt,core_area_um2,7667.91
egc_tile_vt,die_area_um2,8055.62
egc_tile_vt,excepted_endpoints,0
egc_tile_vt,exceptions,1
egc_tile_vt,hold_slack_ns,0.011596
egc_tile_vt,period_ns,0.89285
egc_tile_vt,power_mw,7.80788
egc_tile_vt,setup_slack_ns,0.004957
egc_tile_vt,synth_cells,30433
egc_tile_vt,timed_endpoints,28299
egc_tile_vt,wire_length_um,184298
egc_top,bench_cells_per_event,1024
egc_top,bench_clusters_per_event,14
egc_top,bench_cycles_per_event,560
egc_top,bench_latency_cycles,872
egc_top,cell_area_um2,6930.66
egc_top,core_area_um2,146210
egc_top,die_area_um2,148365
egc_top,excepted_endpoints,9572
egc_top,exceptions,21
egc_top,hold_slack_ns,0.009314
egc_top,max_delays_ns,10.8928
egc_top,period_ns,0.89285
egc_top,power_mw,148.364
egc_top,setup_slack_ns,0.034132
egc_top,synth_cells,30227
egc_top,timed_endpoints,66617
egc_top,wire_length_um,403999
egc_top_counters,bench_cells_per_event,1024
egc_top_counters,bench_clusters_per_event,14
egc_top_counters,bench_cycles_per_event,560
egc_top_counters,bench_latency_cycles,872
egc_top_counters,cell_area_um2,6987.67
egc_top_counters,core_area_um2,146210
egc_top_counters,die_area_um2,148365
egc_top_counters,excepted_endpoints,9712
egc_top_counters,exceptions,21
egc_top_counters,hold_slack_ns,0.007704
egc_top_counters,max_delays_ns,10.8928
egc_top_counters,period_ns,0.89285
egc_top_counters,power_mw,147.342
egc_top_counters,setup_slack_ns,0.003859
egc_top_counters,synth_cells,30356
egc_top_counters,timed_endpoints,66974
egc_top_counters,wire_length_um,408294
egc_top_vt,bench_cells_per_event,1024
egc_top_vt,bench_clusters_per_event,14
egc_top_vt,bench_cycles_per_event,560
egc_top_vt,bench_latency_cycles,872
egc_top_vt,cell_area_um2,6930.66
egc_top_vt,core_area_um2,146210
egc_top_vt,die_area_um2,148365
egc_top_vt,excepted_endpoints,9572
egc_top_vt,exceptions,21
egc_top_vt,hold_slack_ns,0.009314
egc_top_vt,max_delays_ns,10.8928
egc_top_vt,period_ns,0.89285
egc_top_vt,power_mw,147.323
egc_top_vt,setup_slack_ns,0.004905
egc_top_vt,synth_cells,30227
egc_top_vt,timed_endpoints,66617
egc_top_vt,wire_length_um,403999
