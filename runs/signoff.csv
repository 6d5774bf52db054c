name,figure,value
albite_eu,bench_beat_rate,0.658
albite_eu,bench_fill_rate,1
albite_eu,bench_readout_rate,1
albite_eu,bench_window_end_ns,6149
albite_eu,bench_window_start_ns,2800
albite_eu,bench_writeback_cycles,8
albite_eu,cell_area_um2,5980.96
albite_eu,core_area_um2,23299.1
albite_eu,die_area_um2,24649.3
albite_eu,excepted_endpoints,276
albite_eu,exceptions,21
albite_eu,hold_slack_ns,0.00952
albite_eu,max_delays_ns,1
albite_eu,period_ns,1
albite_eu,power_mw,43.7105
albite_eu,setup_slack_ns,0.069196
albite_eu,synth_cells,33468
albite_eu,timed_endpoints,38063
albite_eu,wire_length_um,349205
albite_eu_1100,bench_beat_rate,0.658
albite_eu_1100,bench_fill_rate,1
albite_eu_1100,bench_readout_rate,1
albite_eu_1100,bench_window_end_ns,5596.5
albite_eu_1100,bench_window_start_ns,2548.9
albite_eu_1100,bench_writeback_cycles,8
albite_eu_1100,cell_area_um2,6118.77
albite_eu_1100,core_area_um2,23299.1
albite_eu_1100,die_area_um2,24649.3
albite_eu_1100,excepted_endpoints,276
albite_eu_1100,exceptions,21
albite_eu_1100,hold_slack_ns,0.009735
albite_eu_1100,max_delays_ns,0.909
albite_eu_1100,period_ns,0.909
albite_eu_1100,power_mw,45.8094
albite_eu_1100,setup_slack_ns,0.03405
albite_eu_1100,synth_cells,33686
albite_eu_1100,timed_endpoints,38063
albite_eu_1100,wire_length_um,352577
albite_eu_portrait,bench_beat_rate,0.658
albite_eu_portrait,bench_fill_rate,1
albite_eu_portrait,bench_readout_rate,1
albite_eu_portrait,bench_window_end_ns,6149
albite_eu_portrait,bench_window_start_ns,2800
albite_eu_portrait,bench_writeback_cycles,8
albite_eu_portrait,cell_area_um2,6019.03
albite_eu_portrait,core_area_um2,23385.2
albite_eu_portrait,die_area_um2,24649.3
albite_eu_portrait,excepted_endpoints,276
albite_eu_portrait,exceptions,21
albite_eu_portrait,hold_slack_ns,0.010386
albite_eu_portrait,max_delays_ns,1
albite_eu_portrait,period_ns,1
albite_eu_portrait,power_mw,43.6665
albite_eu_portrait,setup_slack_ns,0.030426
albite_eu_portrait,synth_cells,33468
albite_eu_portrait,timed_endpoints,38063
albite_eu_portrait,wire_length_um,352279
