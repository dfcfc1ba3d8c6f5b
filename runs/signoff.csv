name,figure,value
bfp_lane,bench_rows_per_cycle,2
bfp_lane,cell_area_um2,3940.43
bfp_lane,core_area_um2,16948.6
bfp_lane,die_area_um2,17056.8
bfp_lane,excepted_endpoints,0
bfp_lane,exceptions,4
bfp_lane,hold_slack_ns,0.006769
bfp_lane,period_ns,0.8888
bfp_lane,power_mw,51.7318
bfp_lane,setup_slack_ns,-0.013068
bfp_lane,synth_cells,22804
bfp_lane,timed_endpoints,19486
bfp_lane,wire_length_um,167227
bfp_top,bench_rows_per_cycle,2
