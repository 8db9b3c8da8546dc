name,figure,value
bbrx_lane,bench_rf_cycles_per_lane_sample,8
bbrx_lane,cell_area_um2,640514
bbrx_lane,core_area_um2,1.3011e+06
bbrx_lane,die_area_um2,1.33084e+06
bbrx_lane,excepted_endpoints,848
bbrx_lane,exceptions,13
bbrx_lane,hold_slack_ns,0.073218
bbrx_lane,max_delays_ns,20.625
bbrx_lane,period_ns,15.625
bbrx_lane,power_mw,10.1479
bbrx_lane,setup_slack_ns,4.66959
bbrx_lane,synth_cells,31032
bbrx_lane,timed_endpoints,25228
bbrx_lane,wire_length_um,1.30008e+06
bbrx_top,bench_rf_cycles_per_lane_sample,8
bbrx_top,cell_area_um2,416006
bbrx_top,core_area_um2,6.13279e+06
bbrx_top,die_area_um2,6.35613e+06
bbrx_top,excepted_endpoints,567
bbrx_top,exceptions,18
bbrx_top,hold_slack_ns,0.102888
bbrx_top,max_delays_ns,7.8125
bbrx_top,period_ns,7.8125
bbrx_top,power_mw,64.7076
bbrx_top,setup_slack_ns,1.12775
bbrx_top,synth_cells,20447
bbrx_top,timed_endpoints,16552
bbrx_top,wire_length_um,1.37111e+06
