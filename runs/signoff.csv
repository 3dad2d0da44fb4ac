name,figure,value
cov_raster,bench_close_latency_cycles,8
cov_raster,bench_cycles,7812
cov_raster,bench_resolve_cycles,192
cov_raster,bench_updates_per_cycle,1.959
cov_raster,cell_area_um2,918484
cov_raster,core_area_um2,2.47729e+06
cov_raster,die_area_um2,2.548e+06
cov_raster,excepted_endpoints,17938
cov_raster,exceptions,6
cov_raster,hold_slack_ns,0.008706
cov_raster,max_delays_ns,7.518
cov_raster,period_ns,7.518
cov_raster,power_mw,75.3365
cov_raster,setup_slack_ns,0.162604
cov_raster,synth_cells,37906
cov_raster,timed_endpoints,53161
cov_raster,wire_length_um,3.52219e+06
