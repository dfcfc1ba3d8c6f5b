name,figure,value
bfp_lane,bench_rows_per_cycle,2
bfp_lane,cell_area_um2,4022.26
bfp_lane,core_area_um2,16985.2
bfp_lane,die_area_um2,17093.6
bfp_lane,excepted_endpoints,0
bfp_lane,exceptions,4
bfp_lane,hold_slack_ns,0.00668
bfp_lane,period_ns,0.8888
bfp_lane,power_mw,30.3913
bfp_lane,setup_slack_ns,0.016028
bfp_lane,synth_cells,23129
bfp_lane,timed_endpoints,19502
bfp_lane,wire_length_um,169641
bfp_top,bench_rows_per_cycle,2
bfp_top,cell_area_um2,3982.12
bfp_top,core_area_um2,110154
bfp_top,die_area_um2,110154
bfp_top,excepted_endpoints,20
bfp_top,exceptions,14
bfp_top,hold_slack_ns,0.006585
bfp_top,max_delays_ns,72.3844
bfp_top,period_ns,8
bfp_top,power_mw,150.142
bfp_top,setup_slack_ns,0.03693
bfp_top,synth_cells,20255
bfp_top,timed_endpoints,22992
bfp_top,wire_length_um,500199
