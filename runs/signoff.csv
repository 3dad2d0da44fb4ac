name,figure,value
cov_raster,bench_close_latency_cycles,8
cov_raster,bench_cycles,13390
cov_raster,bench_full_width_updates_per_cycle,1.955
cov_raster,bench_lane_pairs_updates_per_cycle,1.985
cov_raster,bench_resolve_cycles,192
cov_raster,bench_short_edges_updates_per_cycle,1.973
cov_raster,bench_updates_per_cycle,1.959
cov_raster,cell_area_um2,921519
cov_raster,core_area_um2,2.47729e+06
cov_raster,die_area_um2,2.548e+06
cov_raster,excepted_endpoints,17903
cov_raster,exceptions,6
cov_raster,hold_slack_ns,0.099091
cov_raster,max_delays_ns,7.518
cov_raster,period_ns,7.518
cov_raster,power_mw,81.0878
cov_raster,setup_slack_ns,0.340779
cov_raster,synth_cells,37641
cov_raster,timed_endpoints,53155
cov_raster,wire_length_um,3.66921e+06
cov_raster-b0,bench_close_latency_cycles,8
cov_raster-b0,bench_cycles,13391
cov_raster-b0,bench_full_width_updates_per_cycle,1.955
cov_raster-b0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster-b0,bench_resolve_cycles,192
cov_raster-b0,bench_short_edges_updates_per_cycle,1.973
cov_raster-b0,bench_updates_per_cycle,1.961
cov_raster-b0,cell_area_um2,921519
cov_raster-b0,core_area_um2,2.47729e+06
cov_raster-b0,die_area_um2,2.548e+06
cov_raster-b0,excepted_endpoints,17903
cov_raster-b0,exceptions,6
cov_raster-b0,hold_slack_ns,0.093615
cov_raster-b0,max_delays_ns,7.518
cov_raster-b0,period_ns,7.518
cov_raster-b0,power_mw,81.111
cov_raster-b0,setup_slack_ns,0.335808
cov_raster-b0,synth_cells,37789
cov_raster-b0,timed_endpoints,53165
cov_raster-b0,wire_length_um,3.68587e+06
cov_raster_c0,bench_close_latency_cycles,8
cov_raster_c0,bench_cycles,13391
cov_raster_c0,bench_full_width_updates_per_cycle,1.955
cov_raster_c0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster_c0,bench_resolve_cycles,192
cov_raster_c0,bench_short_edges_updates_per_cycle,1.973
cov_raster_c0,bench_updates_per_cycle,1.961
cov_raster_c0,cell_area_um2,1.00606e+06
cov_raster_c0,core_area_um2,2.47729e+06
cov_raster_c0,die_area_um2,2.548e+06
cov_raster_c0,excepted_endpoints,18338
cov_raster_c0,exceptions,6
cov_raster_c0,hold_slack_ns,0.110815
cov_raster_c0,max_delays_ns,6.25
cov_raster_c0,period_ns,6.25
cov_raster_c0,power_mw,101.166
cov_raster_c0,setup_slack_ns,0.243116
cov_raster_c0,synth_cells,40260
cov_raster_c0,timed_endpoints,55274
cov_raster_c0,wire_length_um,3.91515e+06
cov_raster_d0,bench_close_latency_cycles,8
cov_raster_d0,bench_cycles,13391
cov_raster_d0,bench_full_width_updates_per_cycle,1.955
cov_raster_d0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster_d0,bench_resolve_cycles,192
cov_raster_d0,bench_short_edges_updates_per_cycle,1.973
cov_raster_d0,bench_updates_per_cycle,1.961
cov_raster_d0,cell_area_um2,968650
cov_raster_d0,core_area_um2,2.47729e+06
cov_raster_d0,die_area_um2,2.548e+06
cov_raster_d0,excepted_endpoints,18361
cov_raster_d0,exceptions,6
cov_raster_d0,hold_slack_ns,0.112546
cov_raster_d0,max_delays_ns,6.25
cov_raster_d0,period_ns,6.25
cov_raster_d0,power_mw,64.1729
cov_raster_d0,setup_slack_ns,0.277398
cov_raster_d0,synth_cells,35407
cov_raster_d0,timed_endpoints,55611
cov_raster_d0,wire_length_um,3.68492e+06
