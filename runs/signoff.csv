name,figure,value
bfp_lane,bench_rows_per_cycle,2
bfp_lane,cell_area_um2,4052.74
bfp_lane,core_area_um2,16985.2
bfp_lane,die_area_um2,17093.6
bfp_lane,excepted_endpoints,0
bfp_lane,exceptions,4
bfp_lane,hold_slack_ns,0.009571
bfp_lane,period_ns,0.8888
bfp_lane,power_mw,30.3974
bfp_lane,setup_slack_ns,0.022934
bfp_lane,synth_cells,23129
bfp_lane,timed_endpoints,19502
bfp_lane,wire_length_um,169916
bfp_top,bench_rows_per_cycle,2
bfp_top,cell_area_um2,3953.47
bfp_top,core_area_um2,110154
bfp_top,die_area_um2,110154
bfp_top,excepted_endpoints,88
bfp_top,exceptions,14
bfp_top,hold_slack_ns,0.006228
bfp_top,max_delays_ns,72.4047
bfp_top,period_ns,8
bfp_top,power_mw,146.841
bfp_top,setup_slack_ns,0.013666
bfp_top,synth_cells,20342
bfp_top,timed_endpoints,22992
bfp_top,wire_length_um,482538
