name,figure,value
albite_eu,bench_beat_rate,0.658
albite_eu,bench_fill_rate,1
albite_eu,bench_readout_rate,1
albite_eu,bench_window_end_ns,6149
albite_eu,bench_window_start_ns,2800
albite_eu,bench_writeback_cycles,8
albite_eu,cell_area_um2,6080.36
albite_eu,core_area_um2,23299.1
albite_eu,die_area_um2,24649.3
albite_eu,excepted_endpoints,276
albite_eu,exceptions,21
albite_eu,hold_slack_ns,0.007659
albite_eu,max_delays_ns,1
albite_eu,period_ns,1
albite_eu,power_mw,58.5034
albite_eu,setup_slack_ns,0.081533
albite_eu,synth_cells,33520
albite_eu,timed_endpoints,38029
albite_eu,wire_length_um,351410
albite_eu_revision_register,bench_beat_rate,0.658
albite_eu_revision_register,bench_fill_rate,1
albite_eu_revision_register,bench_readout_rate,1
albite_eu_revision_register,bench_window_end_ns,6149
albite_eu_revision_register,bench_window_start_ns,2800
albite_eu_revision_register,bench_writeback_cycles,8
albite_eu_revision_register,cell_area_um2,6080.36
albite_eu_revision_register,core_area_um2,23299.1
albite_eu_revision_register,die_area_um2,24649.3
albite_eu_revision_register,excepted_endpoints,276
albite_eu_revision_register,exceptions,21
albite_eu_revision_register,hold_slack_ns,0.007575
albite_eu_revision_register,max_delays_ns,1
albite_eu_revision_register,period_ns,1
albite_eu_revision_register,power_mw,58.5036
albite_eu_revision_register,setup_slack_ns,0.081533
albite_eu_revision_register,synth_cells,33665
albite_eu_revision_register,timed_endpoints,38029
albite_eu_revision_register,wire_length_um,351593
