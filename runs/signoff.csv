name,figure,value
oit_slice,bench_cull_latency_cycles,10
oit_slice,bench_cycles,5331
oit_slice,bench_two_tile_quad_rate_pct,100
oit_slice,bench_workload_quad_rate_pct,100
oit_slice,bench_workload_window_end_ns,2767.5
oit_slice,bench_workload_window_start_ns,100.5
oit_slice,cell_area_um2,3101.95
oit_slice,core_area_um2,11780.9
oit_slice,die_area_um2,12254.5
oit_slice,excepted_endpoints,0
oit_slice,exceptions,1
oit_slice,hold_slack_ns,0.006225
oit_slice,period_ns,0.889
oit_slice,power_mw,25.7792
oit_slice,setup_slack_ns,0.101314
oit_slice,synth_cells,23405
oit_slice,timed_endpoints,20482
oit_slice,wire_length_um,164947
oit_top,bench_cull_latency_cycles,10
oit_top,bench_cycles,5331
oit_top,bench_two_tile_quad_rate_pct,100
oit_top,bench_workload_quad_rate_pct,100
oit_top,bench_workload_window_end_ns,2767.5
oit_top,bench_workload_window_start_ns,100.5
oit_top,cell_area_um2,2806.8
oit_top,core_area_um2,121527
oit_top,die_area_um2,123125
oit_top,excepted_endpoints,0
oit_top,exceptions,2
oit_top,hold_slack_ns,0.003647
oit_top,period_ns,0.889
oit_top,power_mw,219.255
oit_top,setup_slack_ns,0.014341
oit_top,synth_cells,16674
oit_top,timed_endpoints,24628
oit_top,wire_length_um,381648
