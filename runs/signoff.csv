name,figure,value
bcjr_tile,bench_segment_latency_cycles,92
bcjr_tile,bench_symbols_per_cycle,8
bcjr_tile,bench_symbols_per_cycle_11_engines,7.333
bcjr_tile,bench_symbols_per_cycle_12_engines,8
bcjr_tile,bench_symbols_per_cycle_8_engines,5.333
bcjr_tile,bench_symbols_per_cycle_reenabled,8
bcjr_tile,cell_area_um2,1975.88
bcjr_tile,core_area_um2,2681.55
bcjr_tile,die_area_um2,2754.57
bcjr_tile,excepted_endpoints,0
bcjr_tile,exceptions,1
bcjr_tile,hold_slack_ns,0.009027
bcjr_tile,period_ns,0.705
bcjr_tile,power_mw,4.97207
bcjr_tile,setup_slack_ns,0.027381
bcjr_tile,synth_cells,9322
bcjr_tile,timed_endpoints,11988
bcjr_tile,wire_length_um,49640.9
bcjr_top,bench_segment_latency_cycles,92
bcjr_top,bench_symbols_per_cycle,8
bcjr_top,bench_symbols_per_cycle_11_engines,7.333
bcjr_top,bench_symbols_per_cycle_12_engines,8
bcjr_top,bench_symbols_per_cycle_8_engines,5.333
bcjr_top,bench_symbols_per_cycle_reenabled,8
bcjr_top,cell_area_um2,938.558
bcjr_top,core_area_um2,30120.4
bcjr_top,die_area_um2,41859.9
bcjr_top,excepted_endpoints,388
bcjr_top,exceptions,9
bcjr_top,hold_slack_ns,0.008689
bcjr_top,max_delays_ns,0.705
bcjr_top,period_ns,0.705
bcjr_top,power_mw,66.087
bcjr_top,setup_slack_ns,0.073221
bcjr_top,synth_cells,3803
bcjr_top,timed_endpoints,8366
bcjr_top,wire_length_um,122018
