name,figure,value
bfp_lane,bench_rows_per_cycle,2
bfp_lane,cell_area_um2,3994.13
bfp_lane,core_area_um2,16985.2
bfp_lane,die_area_um2,17093.6
bfp_lane,excepted_endpoints,0
bfp_lane,exceptions,4
bfp_lane,hold_slack_ns,0.001464
bfp_lane,period_ns,0.8888
bfp_lane,power_mw,51.8017
bfp_lane,setup_slack_ns,0.02758
bfp_lane,synth_cells,22949
bfp_lane,timed_endpoints,19486
bfp_lane,wire_length_um,169563
bfp_top,bench_rows_per_cycle,2
bfp_top,cell_area_um2,4002.25
bfp_top,core_area_um2,110154
bfp_top,die_area_um2,110154
bfp_top,excepted_endpoints,20
bfp_top,exceptions,14
bfp_top,hold_slack_ns,0.006191
bfp_top,max_delays_ns,72.3863
bfp_top,period_ns,8
bfp_top,power_mw,235.853
bfp_top,setup_slack_ns,0.021859
bfp_top,synth_cells,20235
bfp_top,timed_endpoints,23016
bfp_top,wire_length_um,499603
