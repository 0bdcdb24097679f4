name,figure,value
ulrx_lane,bench_burst_rate_pct,100
ulrx_lane,bench_cycles,20128
ulrx_lane,bench_input_rate_pct,100
ulrx_lane,bench_short_mpdu_rate_pct,100
ulrx_lane,bench_window_end_ns,9393
ulrx_lane,bench_window_start_ns,5393
ulrx_lane,cell_area_um2,3746.54
ulrx_lane,core_area_um2,12130.6
ulrx_lane,die_area_um2,12376.7
ulrx_lane,excepted_endpoints,0
ulrx_lane,exceptions,4
ulrx_lane,hold_slack_ns,0.00598
ulrx_lane,period_ns,1
ulrx_lane,power_mw,12.5139
ulrx_lane,setup_slack_ns,0.013903
ulrx_lane,synth_cells,20276
ulrx_lane,timed_endpoints,21136
ulrx_lane,wire_length_um,153456
