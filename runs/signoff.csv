name,figure,value
bdd_tile,bench_latency_cycles,11
bdd_tile,bench_symbols_per_cycle,24
bdd_tile,bench_window_end_ns,4313.9
bdd_tile,bench_window_start_ns,1356
bdd_tile,cell_area_um2,4482.58
bdd_tile,core_area_um2,8062.39
bdd_tile,die_area_um2,8462.82
bdd_tile,excepted_endpoints,8
bdd_tile,exceptions,2
bdd_tile,hold_slack_ns,0.003621
bdd_tile,period_ns,0.9412
bdd_tile,power_mw,19.0719
bdd_tile,setup_slack_ns,0.014162
bdd_tile,synth_cells,27395
bdd_tile,timed_endpoints,21950
bdd_tile,wire_length_um,135403
bdd_top,bench_latency_cycles,11
bdd_top,bench_symbols_per_cycle,24
bdd_top,bench_window_end_ns,4313.9
bdd_top,bench_window_start_ns,1356
bdd_top,cell_area_um2,3970.98
bdd_top,core_area_um2,94244.3
bdd_top,die_area_um2,96206.7
bdd_top,excepted_endpoints,514
bdd_top,exceptions,9
bdd_top,hold_slack_ns,0.003696
bdd_top,max_delays_ns,10.9412
bdd_top,period_ns,0.9412
bdd_top,power_mw,220.856
bdd_top,setup_slack_ns,0.003252
bdd_top,synth_cells,14403
bdd_top,timed_endpoints,23627
bdd_top,wire_length_um,456100
