name,figure,value
mlse_tile,bench_latency_cycles,84
mlse_tile,bench_symbols_per_kcycle,12000
mlse_tile,bench_window_symbols,48
mlse_tile,cell_area_um2,5038.86
mlse_tile,core_area_um2,7552.67
mlse_tile,die_area_um2,7955.78
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,1.6e-05
mlse_tile,period_ns,0.889
mlse_tile,power_mw,14.1177
mlse_tile,setup_slack_ns,0.001832
mlse_tile,synth_cells,34845
mlse_tile,timed_endpoints,19676
mlse_tile,wire_length_um,207323
mlse_top,bench_latency_cycles,84
mlse_top,bench_symbols_per_kcycle,12000
mlse_top,bench_window_symbols,48
mlse_top,cell_area_um2,8031.07
mlse_top,core_area_um2,203645
mlse_top,die_area_um2,205690
mlse_top,excepted_endpoints,12840
mlse_top,exceptions,19
mlse_top,hold_slack_ns,-0.014438
mlse_top,latency_over_window_cycles,36
mlse_top,max_delays_ns,10.889
mlse_top,period_ns,0.889
mlse_top,power_mw,307.199
mlse_top,setup_slack_ns,-0.330572
mlse_top,synth_cells,40477
mlse_top,timed_endpoints,40181
mlse_top,wire_length_um,1.89803e+06
