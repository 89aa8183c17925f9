name,figure,value
pst,bench_cycles,26568
pst,bench_grant_latency_cycles,13
pst,bench_idle_end_ns,6915
pst,bench_idle_start_ns,88
pst,bench_load_end_ns,22869
pst,bench_load_start_ns,355
pst,bench_loop_round_trip_cycles,9
pst,bench_pass_cycles,2048
pst,bench_symbols_per_cycle,1
pst,cell_area_um2,17468.9
pst,core_area_um2,51736.4
pst,die_area_um2,54252.1
pst,excepted_endpoints,177
pst,exceptions,14
pst,hold_slack_ns,0.003891
pst,max_delays_ns,0.88889
pst,pass_symbols,2048
pst,period_ns,0.888889
pst,power_mw,41.7231
pst,setup_slack_ns,0.018019
pst,synth_cells,124538
pst,timed_endpoints,51635
pst,wire_length_um,728354
