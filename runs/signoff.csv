name,figure,value
cov_raster,bench_close_latency_cycles,8
cov_raster,bench_cycles,13390
cov_raster,bench_full_width_updates_per_cycle,1.955
cov_raster,bench_lane_pairs_updates_per_cycle,1.985
cov_raster,bench_resolve_cycles,192
cov_raster,bench_short_edges_updates_per_cycle,1.973
cov_raster,bench_updates_per_cycle,1.959
cov_raster,cell_area_um2,925602
cov_raster,core_area_um2,2.47729e+06
cov_raster,die_area_um2,2.548e+06
cov_raster,excepted_endpoints,17903
cov_raster,exceptions,6
cov_raster,hold_slack_ns,0.115751
cov_raster,max_delays_ns,7.518
cov_raster,period_ns,7.518
cov_raster,power_mw,81.4621
cov_raster,setup_slack_ns,0.504277
cov_raster,synth_cells,37684
cov_raster,timed_endpoints,53255
cov_raster,wire_length_um,3.65266e+06
cov_raster-b0,bench_close_latency_cycles,8
cov_raster-b0,bench_cycles,13391
cov_raster-b0,bench_full_width_updates_per_cycle,1.955
cov_raster-b0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster-b0,bench_resolve_cycles,192
cov_raster-b0,bench_short_edges_updates_per_cycle,1.973
cov_raster-b0,bench_updates_per_cycle,1.961
cov_raster-b0,cell_area_um2,925602
cov_raster-b0,core_area_um2,2.47729e+06
cov_raster-b0,die_area_um2,2.548e+06
cov_raster-b0,excepted_endpoints,17902
cov_raster-b0,exceptions,6
cov_raster-b0,hold_slack_ns,0.114129
cov_raster-b0,max_delays_ns,7.518
cov_raster-b0,period_ns,7.518
cov_raster-b0,power_mw,81.4838
cov_raster-b0,setup_slack_ns,0.498558
cov_raster-b0,synth_cells,37722
cov_raster-b0,timed_endpoints,53264
cov_raster-b0,wire_length_um,3.66902e+06
cov_raster_c0,bench_close_latency_cycles,8
cov_raster_c0,bench_cycles,13391
cov_raster_c0,bench_full_width_updates_per_cycle,1.955
cov_raster_c0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster_c0,bench_resolve_cycles,192
cov_raster_c0,bench_short_edges_updates_per_cycle,1.973
cov_raster_c0,bench_updates_per_cycle,1.961
cov_raster_c0,cell_area_um2,999308
cov_raster_c0,core_area_um2,2.47729e+06
cov_raster_c0,die_area_um2,2.548e+06
cov_raster_c0,excepted_endpoints,18342
cov_raster_c0,exceptions,6
cov_raster_c0,hold_slack_ns,0.116193
cov_raster_c0,max_delays_ns,6.25
cov_raster_c0,period_ns,6.25
cov_raster_c0,power_mw,101.747
cov_raster_c0,setup_slack_ns,0.175981
cov_raster_c0,synth_cells,40265
cov_raster_c0,timed_endpoints,55378
cov_raster_c0,wire_length_um,4.00001e+06
cov_raster_d0,bench_close_latency_cycles,8
cov_raster_d0,bench_cycles,13391
cov_raster_d0,bench_full_width_updates_per_cycle,1.955
cov_raster_d0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster_d0,bench_resolve_cycles,192
cov_raster_d0,bench_short_edges_updates_per_cycle,1.973
cov_raster_d0,bench_updates_per_cycle,1.961
cov_raster_d0,cell_area_um2,978531
cov_raster_d0,core_area_um2,2.47729e+06
cov_raster_d0,die_area_um2,2.548e+06
cov_raster_d0,excepted_endpoints,18363
cov_raster_d0,exceptions,6
cov_raster_d0,hold_slack_ns,0.105525
cov_raster_d0,max_delays_ns,6.25
cov_raster_d0,period_ns,6.25
cov_raster_d0,power_mw,64.0144
cov_raster_d0,setup_slack_ns,0.296746
cov_raster_d0,synth_cells,35315
cov_raster_d0,timed_endpoints,55715
cov_raster_d0,wire_length_um,3.76416e+06
