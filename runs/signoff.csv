name,figure,value
avg_lane,bench_points_per_kcycle,1000
avg_lane,bench_readout_words_per_kcycle,1000
avg_lane,bench_shot_stream_end_ns,6092
avg_lane,bench_shot_stream_start_ns,2397
avg_lane,cell_area_um2,3481.82
avg_lane,core_area_um2,5974.18
avg_lane,die_area_um2,6370.1
avg_lane,excepted_endpoints,55
avg_lane,exceptions,8
avg_lane,hold_slack_ns,0.012597
avg_lane,max_delays_ns,0.8889
avg_lane,period_ns,0.8889
avg_lane,power_mw,14.7203
avg_lane,setup_slack_ns,0.006349
avg_lane,synth_cells,24691
avg_lane,timed_endpoints,9310
avg_lane,wire_length_um,99966
avg_top,bench_points_per_kcycle,1000
avg_top,bench_readout_words_per_kcycle,1000
avg_top,bench_shot_stream_end_ns,6092
avg_top,bench_shot_stream_start_ns,2397
avg_top,cell_area_um2,7634.35
avg_top,core_area_um2,87051.1
avg_top,die_area_um2,88479.3
avg_top,excepted_endpoints,196
avg_top,exceptions,14
avg_top,hold_slack_ns,0.001724
avg_top,max_delays_ns,0.8889
avg_top,period_ns,0.8889
avg_top,power_mw,234.21
avg_top,setup_slack_ns,0.006336
avg_top,synth_cells,39706
avg_top,timed_endpoints,57643
avg_top,wire_length_um,541315
