name,figure,value
bbrx_lane,bench_rf_cycles_per_lane_sample,8
bbrx_lane,cell_area_um2,661570
bbrx_lane,core_area_um2,1.3379e+06
bbrx_lane,die_area_um2,1.36806e+06
bbrx_lane,excepted_endpoints,848
bbrx_lane,exceptions,13
bbrx_lane,hold_slack_ns,0.084378
bbrx_lane,max_delays_ns,20.625
bbrx_lane,period_ns,15.625
bbrx_lane,power_mw,10.6377
bbrx_lane,setup_slack_ns,4.63052
bbrx_lane,synth_cells,32283
bbrx_lane,timed_endpoints,25960
bbrx_lane,wire_length_um,1.36333e+06
bbrx_top,bench_rf_cycles_per_lane_sample,8
bbrx_top,cell_area_um2,414953
bbrx_top,core_area_um2,6.22104e+06
bbrx_top,die_area_um2,6.44556e+06
bbrx_top,excepted_endpoints,567
bbrx_top,exceptions,18
bbrx_top,hold_slack_ns,0.09239
bbrx_top,max_delays_ns,7.8125
bbrx_top,period_ns,7.8125
bbrx_top,power_mw,66.3797
bbrx_top,setup_slack_ns,1.32453
bbrx_top,synth_cells,20447
bbrx_top,timed_endpoints,16552
bbrx_top,wire_length_um,1.36035e+06
