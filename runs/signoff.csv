name,figure,value
bfp_lane,bench_rows_per_cycle,2
bfp_lane,cell_area_um2,3976.24
bfp_lane,core_area_um2,16976.8
bfp_lane,die_area_um2,17085.8
bfp_lane,excepted_endpoints,0
bfp_lane,exceptions,4
bfp_lane,hold_slack_ns,0.006319
bfp_lane,period_ns,0.8888
bfp_lane,power_mw,51.7031
bfp_lane,setup_slack_ns,0.002687
bfp_lane,synth_cells,22804
bfp_lane,timed_endpoints,19486
bfp_lane,wire_length_um,168756
bfp_top,bench_rows_per_cycle,2
