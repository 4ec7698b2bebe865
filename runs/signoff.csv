name,figure,value
bdd_tile,bench_latency_cycles,11
bdd_tile,bench_symbols_per_cycle,24
bdd_tile,bench_window_end_ns,4313.9
bdd_tile,bench_window_start_ns,1356
bdd_tile,cell_area_um2,4510.45
bdd_tile,core_area_um2,8117.91
bdd_tile,die_area_um2,8418.58
bdd_tile,excepted_endpoints,8
bdd_tile,exceptions,2
bdd_tile,hold_slack_ns,0.005002
bdd_tile,period_ns,0.9412
bdd_tile,power_mw,19.0547
bdd_tile,setup_slack_ns,0.009748
bdd_tile,synth_cells,27575
bdd_tile,timed_endpoints,22065
bdd_tile,wire_length_um,136214
bdd_top,bench_latency_cycles,11
bdd_top,bench_symbols_per_cycle,24
bdd_top,bench_window_end_ns,4313.9
bdd_top,bench_window_start_ns,1356
bdd_top,cell_area_um2,4115.04
bdd_top,core_area_um2,93928.1
bdd_top,die_area_um2,95882.1
bdd_top,excepted_endpoints,514
bdd_top,exceptions,9
bdd_top,hold_slack_ns,0.006544
bdd_top,max_delays_ns,10.9412
bdd_top,period_ns,0.9412
bdd_top,power_mw,221.614
bdd_top,setup_slack_ns,0.008541
bdd_top,synth_cells,14421
bdd_top,timed_endpoints,23627
bdd_top,wire_length_um,444160
