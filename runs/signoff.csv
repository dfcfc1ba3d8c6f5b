name,figure,value
bfp_lane,bench_rows_per_cycle,2
bfp_lane,cell_area_um2,4011.53
bfp_lane,core_area_um2,16994.3
bfp_lane,die_area_um2,17102.8
bfp_lane,excepted_endpoints,0
bfp_lane,exceptions,4
bfp_lane,hold_slack_ns,0.004716
bfp_lane,period_ns,0.8888
bfp_lane,power_mw,51.7798
bfp_lane,setup_slack_ns,0.015511
bfp_lane,synth_cells,22958
bfp_lane,timed_endpoints,19486
bfp_lane,wire_length_um,169678
bfp_top,bench_rows_per_cycle,2
bfp_top,cell_area_um2,4090.8
bfp_top,core_area_um2,110195
bfp_top,die_area_um2,110195
bfp_top,excepted_endpoints,20
bfp_top,exceptions,14
bfp_top,hold_slack_ns,0.001909
bfp_top,max_delays_ns,72.4743
bfp_top,period_ns,8
bfp_top,power_mw,236.453
bfp_top,setup_slack_ns,0.002891
bfp_top,synth_cells,20235
bfp_top,timed_endpoints,23016
bfp_top,wire_length_um,508243
