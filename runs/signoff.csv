name,figure,value
mlse_tile,bench_latency_cycles,84
mlse_tile,bench_symbols_per_kcycle,12000
mlse_tile,bench_window_symbols,48
mlse_tile,cell_area_um2,5044.51
mlse_tile,core_area_um2,7552.67
mlse_tile,die_area_um2,7955.78
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.001782
mlse_tile,period_ns,0.889
mlse_tile,power_mw,13.2217
mlse_tile,setup_slack_ns,0.005547
mlse_tile,synth_cells,34845
mlse_tile,timed_endpoints,19676
mlse_tile,wire_length_um,206272
