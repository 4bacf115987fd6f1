name,figure,value
lamar_sf,bench_diff_set_update_rate_pct,80
lamar_sf,bench_miss_latency_cycles,11
lamar_sf,bench_probe_rate_pct,100
lamar_sf,bench_same_set_update_rate_pct,100
lamar_sf,cell_area_um2,3801.25
lamar_sf,core_area_um2,192930
lamar_sf,die_area_um2,193885
lamar_sf,excepted_endpoints,636
lamar_sf,exceptions,18
lamar_sf,hold_slack_ns,0.00851
lamar_sf,max_delays_ns,1.111
lamar_sf,period_ns,1.111
lamar_sf,power_mw,235.033
lamar_sf,setup_slack_ns,0.013731
lamar_sf,synth_cells,22389
lamar_sf,timed_endpoints,20896
lamar_sf,wire_length_um,462727
lamar_sf_slice,bench_diff_set_update_rate_pct,80
lamar_sf_slice,bench_miss_latency_cycles,11
lamar_sf_slice,bench_probe_rate_pct,100
lamar_sf_slice,bench_same_set_update_rate_pct,100
lamar_sf_slice,cell_area_um2,4814.64
lamar_sf_slice,core_area_um2,18421.4
lamar_sf_slice,die_area_um2,19393.5
lamar_sf_slice,excepted_endpoints,0
lamar_sf_slice,exceptions,3
lamar_sf_slice,hold_slack_ns,0.003284
lamar_sf_slice,period_ns,1.111
lamar_sf_slice,power_mw,28.1543
lamar_sf_slice,setup_slack_ns,0.031476
lamar_sf_slice,synth_cells,27762
lamar_sf_slice,timed_endpoints,22938
lamar_sf_slice,wire_length_um,297189
