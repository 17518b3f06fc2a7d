name,figure,value
bcjr_tile,bench_segment_latency_cycles,92
bcjr_tile,bench_symbols_per_cycle,8
bcjr_tile,bench_symbols_per_cycle_11_engines,7.333
bcjr_tile,bench_symbols_per_cycle_12_engines,8
bcjr_tile,bench_symbols_per_cycle_8_engines,5.333
bcjr_tile,bench_symbols_per_cycle_reenabled,8
bcjr_tile,cell_area_um2,1975.63
bcjr_tile,core_area_um2,2319.74
bcjr_tile,die_area_um2,2387.62
bcjr_tile,excepted_endpoints,0
bcjr_tile,exceptions,1
bcjr_tile,hold_slack_ns,0.007973
bcjr_tile,period_ns,0.705
bcjr_tile,power_mw,4.98266
bcjr_tile,setup_slack_ns,0.029783
bcjr_tile,synth_cells,9322
bcjr_tile,timed_endpoints,11988
bcjr_tile,wire_length_um,48665.3
bcjr_tile_g1500,bench_segment_latency_cycles,92
bcjr_tile_g1500,bench_symbols_per_cycle,8
bcjr_tile_g1500,bench_symbols_per_cycle_11_engines,7.333
bcjr_tile_g1500,bench_symbols_per_cycle_12_engines,8
bcjr_tile_g1500,bench_symbols_per_cycle_8_engines,5.333
bcjr_tile_g1500,bench_symbols_per_cycle_reenabled,8
bcjr_tile_g1500,cell_area_um2,2052.48
bcjr_tile_g1500,core_area_um2,2319.74
bcjr_tile_g1500,die_area_um2,2387.62
bcjr_tile_g1500,excepted_endpoints,0
bcjr_tile_g1500,exceptions,1
bcjr_tile_g1500,hold_slack_ns,0.008868
bcjr_tile_g1500,period_ns,0.666
bcjr_tile_g1500,power_mw,5.58582
bcjr_tile_g1500,setup_slack_ns,0.00822
bcjr_tile_g1500,synth_cells,9727
bcjr_tile_g1500,timed_endpoints,11988
bcjr_tile_g1500,wire_length_um,52072
bcjr_top,bench_segment_latency_cycles,92
bcjr_top,bench_symbols_per_cycle,8
bcjr_top,bench_symbols_per_cycle_11_engines,7.333
bcjr_top,bench_symbols_per_cycle_12_engines,8
bcjr_top,bench_symbols_per_cycle_8_engines,5.333
bcjr_top,bench_symbols_per_cycle_reenabled,8
bcjr_top,cell_area_um2,932.974
bcjr_top,core_area_um2,25889.2
bcjr_top,die_area_um2,36891.7
bcjr_top,excepted_endpoints,388
bcjr_top,exceptions,9
bcjr_top,hold_slack_ns,0.00931
bcjr_top,max_delays_ns,0.705
bcjr_top,period_ns,0.705
bcjr_top,power_mw,65.8518
bcjr_top,setup_slack_ns,0.070684
bcjr_top,synth_cells,3803
bcjr_top,timed_endpoints,8366
bcjr_top,wire_length_um,113317
bcjr_top_eco,bench_segment_latency_cycles,92
bcjr_top_eco,bench_symbols_per_cycle,8
bcjr_top_eco,bench_symbols_per_cycle_11_engines,7.333
bcjr_top_eco,bench_symbols_per_cycle_12_engines,8
bcjr_top_eco,bench_symbols_per_cycle_8_engines,5.333
bcjr_top_eco,bench_symbols_per_cycle_reenabled,8
bcjr_top_eco,cell_area_um2,953.401
bcjr_top_eco,core_area_um2,25889.2
bcjr_top_eco,die_area_um2,36891.7
bcjr_top_eco,excepted_endpoints,392
bcjr_top_eco,exceptions,11
bcjr_top_eco,hold_slack_ns,0.008707
bcjr_top_eco,max_delays_ns,0.705
bcjr_top_eco,period_ns,0.705
bcjr_top_eco,power_mw,65.9328
bcjr_top_eco,setup_slack_ns,0.069926
bcjr_top_eco,synth_cells,3806
bcjr_top_eco,timed_endpoints,8378
bcjr_top_eco,wire_length_um,117998
bcjr_top_g1500,bench_segment_latency_cycles,92
bcjr_top_g1500,bench_symbols_per_cycle,8
bcjr_top_g1500,bench_symbols_per_cycle_11_engines,7.333
bcjr_top_g1500,bench_symbols_per_cycle_12_engines,8
bcjr_top_g1500,bench_symbols_per_cycle_8_engines,5.333
bcjr_top_g1500,bench_symbols_per_cycle_reenabled,8
bcjr_top_g1500,cell_area_um2,922.71
bcjr_top_g1500,core_area_um2,25889.2
bcjr_top_g1500,die_area_um2,36891.7
bcjr_top_g1500,excepted_endpoints,392
bcjr_top_g1500,exceptions,11
bcjr_top_g1500,hold_slack_ns,0.008838
bcjr_top_g1500,max_delays_ns,0.666
bcjr_top_g1500,period_ns,0.666
bcjr_top_g1500,power_mw,73.6501
bcjr_top_g1500,setup_slack_ns,0.062141
bcjr_top_g1500,synth_cells,3845
bcjr_top_g1500,timed_endpoints,8378
bcjr_top_g1500,wire_length_um,120126
