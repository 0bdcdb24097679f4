name,figure,value
ulrx_lane,bench_burst_rate_pct,100
ulrx_lane,bench_cycles,20153
ulrx_lane,bench_input_rate_pct,100
ulrx_lane,bench_short_mpdu_rate_pct,98
ulrx_lane,bench_window_end_ns,9393
ulrx_lane,bench_window_start_ns,5393
ulrx_lane,cell_area_um2,3761.77
ulrx_lane,core_area_um2,12130.6
ulrx_lane,die_area_um2,12376.7
ulrx_lane,excepted_endpoints,0
ulrx_lane,exceptions,4
ulrx_lane,hold_slack_ns,0.005886
ulrx_lane,period_ns,1
ulrx_lane,power_mw,12.8963
ulrx_lane,setup_slack_ns,0.007251
ulrx_lane,synth_cells,20335
ulrx_lane,timed_endpoints,21136
ulrx_lane,wire_length_um,156632
ulrx_merge,bench_burst_rate_pct,100
ulrx_merge,bench_cycles,20153
ulrx_merge,bench_input_rate_pct,100
ulrx_merge,bench_short_mpdu_rate_pct,98
ulrx_merge,bench_window_end_ns,9393
ulrx_merge,bench_window_start_ns,5393
ulrx_merge,cell_area_um2,4383.46
ulrx_merge,core_area_um2,14932.3
ulrx_merge,die_area_um2,15221.5
ulrx_merge,excepted_endpoints,0
ulrx_merge,exceptions,4
ulrx_merge,hold_slack_ns,0.008417
ulrx_merge,period_ns,1
ulrx_merge,power_mw,21.3685
ulrx_merge,setup_slack_ns,0.016208
ulrx_merge,synth_cells,21617
ulrx_merge,timed_endpoints,27219
ulrx_merge,wire_length_um,296000
ulrx_top,bench_burst_rate_pct,100
ulrx_top,bench_cycles,20153
ulrx_top,bench_input_rate_pct,100
ulrx_top,bench_short_mpdu_rate_pct,98
ulrx_top,bench_window_end_ns,9393
ulrx_top,bench_window_start_ns,5393
ulrx_top,cell_area_um2,5805.09
ulrx_top,core_area_um2,87355.1
ulrx_top,die_area_um2,88042.8
ulrx_top,excepted_endpoints,1312
ulrx_top,exceptions,28
ulrx_top,hold_slack_ns,0.008328
ulrx_top,max_delays_ns,1
ulrx_top,period_ns,1
ulrx_top,power_mw,88.7499
ulrx_top,setup_slack_ns,0.005627
ulrx_top,synth_cells,27754
ulrx_top,timed_endpoints,33171
ulrx_top,wire_length_um,537465
