name,figure,value
bbrx_lane,bench_rf_cycles_per_lane_sample,8
bbrx_lane,cell_area_um2,6.3603e+05
bbrx_lane,core_area_um2,1.2941e+06
bbrx_lane,die_area_um2,1.3238e+06
bbrx_lane,excepted_endpoints,850
bbrx_lane,exceptions,13
bbrx_lane,hold_slack_ns,0.059769
bbrx_lane,max_delays_ns,20.625
bbrx_lane,period_ns,15.625
bbrx_lane,power_mw,19.462
bbrx_lane,setup_slack_ns,4.6696
bbrx_lane,synth_cells,31019
bbrx_lane,timed_endpoints,25103
bbrx_lane,wire_length_um,1.2542e+06
bbrx_top,bench_rf_cycles_per_lane_sample,8
bbrx_top,cell_area_um2,4.1205e+05
bbrx_top,core_area_um2,6.0492e+06
bbrx_top,die_area_um2,6.2707e+06
bbrx_top,excepted_endpoints,567
bbrx_top,exceptions,18
bbrx_top,hold_slack_ns,0.074689
bbrx_top,max_delays_ns,7.8125
bbrx_top,period_ns,7.8125
bbrx_top,power_mw,106.79
bbrx_top,setup_slack_ns,1.4179
bbrx_top,synth_cells,20250
bbrx_top,timed_endpoints,16474
bbrx_top,wire_length_um,1.3481e+06
