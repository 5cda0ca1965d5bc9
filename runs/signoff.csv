name,figure,value
dfa_engine,bench_cycles,13910
dfa_engine,bench_fill_rate_pct,4.97
dfa_engine,bench_hit_bytes_per_kcycle,2000
dfa_engine,bench_miss_bytes_per_kcycle,698
dfa_engine,bench_miss_depth,8
dfa_engine,bench_miss_rate_pct,25.47
dfa_engine,bench_random_bytes_per_kcycle,1977
dfa_engine,bench_window_fill_rate_pct,5.12
dfa_engine,cell_area_um2,9645.54
dfa_engine,core_area_um2,27597
dfa_engine,die_area_um2,29071.4
dfa_engine,excepted_endpoints,663
dfa_engine,exceptions,12
dfa_engine,hold_slack_ns,0.007852
dfa_engine,max_delays_ns,1.1765
dfa_engine,period_ns,1.1765
dfa_engine,power_mw,73.0346
dfa_engine,setup_slack_ns,0.009145
dfa_engine,synth_cells,52246
dfa_engine,timed_endpoints,39479
dfa_engine,wire_length_um,461247
