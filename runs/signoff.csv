name,figure,value
cov_raster,bench_close_latency_cycles,8
cov_raster,bench_cycles,13390
cov_raster,bench_full_width_updates_per_cycle,1.955
cov_raster,bench_lane_pairs_updates_per_cycle,1.985
cov_raster,bench_resolve_cycles,192
cov_raster,bench_short_edges_updates_per_cycle,1.973
cov_raster,bench_updates_per_cycle,1.959
cov_raster,cell_area_um2,922163
cov_raster,core_area_um2,2.47729e+06
cov_raster,die_area_um2,2.548e+06
cov_raster,excepted_endpoints,17949
cov_raster,exceptions,6
cov_raster,hold_slack_ns,0.0804
cov_raster,max_delays_ns,7.518
cov_raster,period_ns,7.518
cov_raster,power_mw,80.809
cov_raster,setup_slack_ns,0.658878
cov_raster,synth_cells,37935
cov_raster,timed_endpoints,53204
cov_raster,wire_length_um,3.55406e+06
cov_raster-b0,bench_close_latency_cycles,8
cov_raster-b0,bench_cycles,13391
cov_raster-b0,bench_full_width_updates_per_cycle,1.955
cov_raster-b0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster-b0,bench_resolve_cycles,192
cov_raster-b0,bench_short_edges_updates_per_cycle,1.973
cov_raster-b0,bench_updates_per_cycle,1.961
cov_raster-b0,cell_area_um2,922163
cov_raster-b0,core_area_um2,2.47729e+06
cov_raster-b0,die_area_um2,2.548e+06
cov_raster-b0,excepted_endpoints,17949
cov_raster-b0,exceptions,6
cov_raster-b0,hold_slack_ns,0.076849
cov_raster-b0,max_delays_ns,7.518
cov_raster-b0,period_ns,7.518
cov_raster-b0,power_mw,80.8272
cov_raster-b0,setup_slack_ns,0.651592
cov_raster-b0,synth_cells,37987
cov_raster-b0,timed_endpoints,53214
cov_raster-b0,wire_length_um,3.57131e+06
cov_raster_c0,bench_close_latency_cycles,8
cov_raster_c0,bench_cycles,13391
cov_raster_c0,bench_full_width_updates_per_cycle,1.955
cov_raster_c0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster_c0,bench_resolve_cycles,192
cov_raster_c0,bench_short_edges_updates_per_cycle,1.973
cov_raster_c0,bench_updates_per_cycle,1.961
cov_raster_c0,cell_area_um2,994422
cov_raster_c0,core_area_um2,2.47729e+06
cov_raster_c0,die_area_um2,2.548e+06
cov_raster_c0,excepted_endpoints,18392
cov_raster_c0,exceptions,6
cov_raster_c0,hold_slack_ns,0.112817
cov_raster_c0,max_delays_ns,6.25
cov_raster_c0,period_ns,6.25
cov_raster_c0,power_mw,101.444
cov_raster_c0,setup_slack_ns,0.05237
cov_raster_c0,synth_cells,40215
cov_raster_c0,timed_endpoints,55331
cov_raster_c0,wire_length_um,3.98995e+06
cov_raster_d0,bench_close_latency_cycles,8
cov_raster_d0,bench_cycles,13391
cov_raster_d0,bench_full_width_updates_per_cycle,1.955
cov_raster_d0,bench_lane_pairs_updates_per_cycle,1.985
cov_raster_d0,bench_resolve_cycles,192
cov_raster_d0,bench_short_edges_updates_per_cycle,1.973
cov_raster_d0,bench_updates_per_cycle,1.961
cov_raster_d0,cell_area_um2,972573
cov_raster_d0,core_area_um2,2.47729e+06
cov_raster_d0,die_area_um2,2.548e+06
cov_raster_d0,excepted_endpoints,18406
cov_raster_d0,exceptions,6
cov_raster_d0,hold_slack_ns,0.101217
cov_raster_d0,max_delays_ns,6.25
cov_raster_d0,period_ns,6.25
cov_raster_d0,power_mw,64.5572
cov_raster_d0,setup_slack_ns,0.225822
cov_raster_d0,synth_cells,35366
cov_raster_d0,timed_endpoints,55659
cov_raster_d0,wire_length_um,3.74796e+06
