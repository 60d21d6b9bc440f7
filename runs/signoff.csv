name,figure,value
deint_part,bench_cycles,7089
deint_part,bench_load_end_ns,104492
deint_part,bench_load_start_ns,23490
deint_part,cell_area_um2,281412
deint_part,core_area_um2,2.16515e+06
deint_part,die_area_um2,4.32009e+06
deint_part,excepted_endpoints,0
deint_part,exceptions,2
deint_part,hold_slack_ns,0.131026
deint_part,period_ns,11.428
deint_part,power_mw,25.8731
deint_part,setup_slack_ns,1.14649
deint_part,synth_cells,12412
deint_part,timed_endpoints,12600
deint_part,wire_length_um,849688
deint_top,bench_idle_end_ns,306631
deint_top,bench_idle_gap_latency_cycles,801
deint_top,bench_idle_start_ns,286631
deint_top,bench_load_end_ns,284631
deint_top,bench_load_start_ns,75739
deint_top,bench_one_layer_latency_cycles,1187
deint_top,bench_symbol_latency_cycles,805
deint_top,cell_area_um2,393237
deint_top,core_area_um2,2.15355e+07
deint_top,die_area_um2,2.16282e+07
deint_top,excepted_endpoints,482
deint_top,exceptions,42
deint_top,hold_slack_ns,0.107019
deint_top,max_delays_ns,116.808
deint_top,period_ns,11.428
deint_top,power_mw,113.125
deint_top,setup_slack_ns,1.19902
deint_top,synth_cells,15548
deint_top,timed_endpoints,14665
deint_top,wire_length_um,2.07658e+06
