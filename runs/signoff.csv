name,figure,value
lle_port,bench_backlog_one_request_rate_pct,99.97
lle_port,bench_backlog_one_resends,0
lle_port,bench_backlog_one_result_rate_pct,100
lle_port,bench_backlog_pause_request_rate_pct,99.97
lle_port,bench_backlog_pause_resends,0
lle_port,bench_backlog_pause_result_rate_pct,100
lle_port,bench_backlog_two_request_rate_pct,99.97
lle_port,bench_backlog_two_resends,0
lle_port,bench_backlog_two_result_rate_pct,100
lle_port,bench_cfgload_resends,0
lle_port,bench_cycles,4741
lle_port,bench_held_release_cycles,64
lle_port,bench_lone_result_max_cycles,12.4
lle_port,bench_request_rate_pct,99.97
lle_port,bench_result_rate_pct,100
lle_port,bench_spread_request_rate_pct,100
lle_port,bench_spread_result_rate_pct,99.04
lle_port,cell_area_um2,6853.02
lle_port,core_area_um2,10946.1
lle_port,die_area_um2,11594.6
lle_port,excepted_endpoints,8286
lle_port,exceptions,22
lle_port,hold_slack_ns,0.011585
lle_port,max_delays_ns,7.66667
lle_port,period_ns,0.888889
lle_port,power_mw,28.4368
lle_port,setup_slack_ns,0.022199
lle_port,synth_cells,30264
lle_port,timed_endpoints,68150
lle_port,wire_length_um,252866
lle_top,bench_backlog_one_request_rate_pct,99.97
lle_top,bench_backlog_one_resends,0
lle_top,bench_backlog_one_result_rate_pct,100
lle_top,bench_backlog_pause_request_rate_pct,99.97
lle_top,bench_backlog_pause_resends,0
lle_top,bench_backlog_pause_result_rate_pct,100
lle_top,bench_backlog_two_request_rate_pct,99.97
lle_top,bench_backlog_two_resends,0
lle_top,bench_backlog_two_result_rate_pct,100
lle_top,bench_cfgload_resends,0
lle_top,bench_cycles,4741
lle_top,bench_held_release_cycles,64
lle_top,bench_lone_result_max_cycles,12.4
lle_top,bench_request_rate_pct,99.97
lle_top,bench_result_rate_pct,100
lle_top,bench_spread_request_rate_pct,100
lle_top,bench_spread_result_rate_pct,99.04
lle_top,cell_area_um2,11472.4
lle_top,core_area_um2,109674
lle_top,die_area_um2,111967
lle_top,excepted_endpoints,5524
lle_top,exceptions,19
lle_top,hold_slack_ns,0.00698
lle_top,max_delays_ns,7.66667
lle_top,period_ns,0.888889
lle_top,power_mw,396.084
lle_top,setup_slack_ns,0.021218
lle_top,synth_cells,44470
lle_top,timed_endpoints,107793
lle_top,wire_length_um,1.08944e+06
