name,figure,value
hzd_lane,bench_latency_cycles,1046
hzd_lane,bench_mpixels_per_s,450.03
hzd_lane,cell_area_um2,333291
hzd_lane,core_area_um2,1.35317e+06
hzd_lane,die_area_um2,1.41455e+06
hzd_lane,excepted_endpoints,0
hzd_lane,exceptions,3
hzd_lane,hold_slack_ns,0.044783
hzd_lane,period_ns,8.68
hzd_lane,power_mw,44.5712
hzd_lane,setup_slack_ns,0.165749
hzd_lane,synth_cells,16266
hzd_lane,timed_endpoints,22418
hzd_lane,wire_length_um,1.06919e+06
hzd_top,bench_latency_cycles,1046
hzd_top,bench_mpixels_per_s,450.03
hzd_top,cell_area_um2,318204
hzd_top,core_area_um2,8.08511e+06
hzd_top,die_area_um2,8.20869e+06
hzd_top,excepted_endpoints,1834
hzd_top,exceptions,38
hzd_top,hold_slack_ns,0.065247
hzd_top,max_delays_ns,77.36
hzd_top,period_ns,8.68
hzd_top,power_mw,197.21
hzd_top,setup_slack_ns,0.267644
hzd_top,synth_cells,13342
hzd_top,timed_endpoints,26620
hzd_top,wire_length_um,1.55709e+06
