name,figure,value
dfa_engine,bench_cycles,13907
dfa_engine,bench_fill_rate_pct,4.97
dfa_engine,bench_hit_bytes_per_kcycle,2000
dfa_engine,bench_hit_bytes_per_kcycle_10_contexts,2000
dfa_engine,bench_hit_bytes_per_kcycle_16_contexts,2000
dfa_engine,bench_hit_bytes_per_kcycle_64_contexts,2000
dfa_engine,bench_miss_bytes_per_kcycle,701
dfa_engine,bench_miss_depth,8
dfa_engine,bench_miss_rate_pct,25.74
dfa_engine,bench_random_bytes_per_kcycle,1975
dfa_engine,bench_window_fill_rate_pct,5.09
dfa_engine,cell_area_um2,10381.6
dfa_engine,core_area_um2,28329.5
dfa_engine,die_area_um2,29822.5
dfa_engine,excepted_endpoints,663
dfa_engine,exceptions,12
dfa_engine,hold_slack_ns,-0.00177
dfa_engine,max_delays_ns,1.1765
dfa_engine,period_ns,1.1765
dfa_engine,power_mw,74.2875
dfa_engine,setup_slack_ns,-0.0025
dfa_engine,synth_cells,56607
dfa_engine,timed_endpoints,41085
dfa_engine,wire_length_um,488905
