run,level,filter_slots,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
bfp_lane_place_1,bfp_lane,8,place,46.0,0.0,-9.6,0.65%,not run,9296,runs/bfp_lane_place_1.rst
bfp_lane_place_2,bfp_lane,7,place,35.2,0.0,-7.8,0.55%,not run,9105,runs/bfp_lane_place_2.rst
bfp_lane_place_3,bfp_lane,7,place,23.4,0.0,-7.3,not measured,not run,9113,runs/bfp_lane_place_3.rst
bfp_top_place_1,bfp_top,7,place,-256.5,-256.5,84.1,not run,not run,72402,runs/bfp_top_place_1.rst
bfp_top_place_2,bfp_top,7,place,-118.2,-71811.3,-0.2,not run,not run,72431,runs/bfp_top_place_2.rst
bfp_top_place_3,bfp_top,7,place,84.1,0.0,-0.3,not run,not run,72824,runs/bfp_top_cts_1.rst
bfp_lane_route_1,bfp_lane,7,final,2.7,0.0,3.3,0 (global route),6,9685,runs/bfp_lane_route_1.rst
bfp_lane_route_2,bfp_lane,7,final,3.4,0.0,8.6,0 (global route),0,9635,runs/bfp_lane_route_2.rst (void: SRAM clocks unconnected)
bfp_lane_route_3,bfp_lane,7,final,5.8,0.0,-5.3,0 (global route),0,9641,runs/bfp_lane_route_2.rst
bfp_top_route_1,bfp_top,7,final (no ECO),-59.0,-1240.2,-11.7,0 (global route),0,73519,runs/bfp_top_route_1.rst
bfp_lane_route_3_final_2,bfp_lane,7,final,-19.8,-34.8,3.1,0 (global route),0 (sign-off drc pass),9641,runs/bfp_lane_signoff_2.rst
bfp_top_route_2,bfp_top,7,final,-49.0,-178.8,2.4,0 (global route),0 (router),73496,runs/bfp_top_route_2.rst
bfp_lane_clean_1,bfp_lane,7,final,15.5,0.0,3.0,0 (global route),0 (router; sign-off drc pass),9712,runs/bfp_lane_signoff_4.rst
bfp_top_clean_1,bfp_top,7,final,-4.2,-4.2,-6.0,0 (global route),0 (router; sign-off drc pass),73691,runs/signoff_clean_1.rst
bfp_top_build_2,bfp_top,7,final,12.5,0.0,7.3,0 (global route),0 (router),73451,runs/bfp_top_clock_1.rst
bfp_top_build_3,bfp_top,7,final,5.8,0.0,1.9,0 (global route),0 (router; sign-off drc pass),not read,runs/bfp_top_build_3.rst
bfp_top_build_4,bfp_top,7,final,2.9,0.0,1.9,0 (global route),0 (router; slew ECO 0; sign-off drc pass),not read,runs/bfp_top_build_4.rst
bfp_top_build_5,bfp_top,7,final,11.5,0.0,2.1,0 (global route),0 (router; slew ECO 0; sign-off drc pass),not read,runs/bfp_top_build_5.rst
bfp_lane_release_1,bfp_lane,7,final,15.5,0.0,4.7,0 (global route),0 (router; sign-off drc pass),not read,runs/release_1.rst
bfp_top_release_1,bfp_top,7,final,11.5,0.0,2.1,0 (global route),0 (router; slew ECO 0; sign-off drc pass),not read,runs/release_1.rst
bfp_top_trees_1,bfp_top,7,final (flow's final ECO),30.4,0.0,2.3,0 (global route),not read,not read,runs/bfp_top_trees_1.rst
bfp_lane_release_1_1_build_1,bfp_lane,7,final,27.6,0.0,1.5,0 (global route),0 (router; sign-off drc pass),not read,runs/release_1_1_build_1.rst
bfp_top_release_1_1_build_1,bfp_top,7,final,21.8,0.0,6.2,0 (global route),0 (router; sign-off drc pass; sign-off electrical fail: one slew pin),not read,runs/release_1_1_build_1.rst
bfp_lane_release_1_1,bfp_lane,7,final,27.6,0.0,1.5,0 (global route),0 (router; sign-off drc pass),not read,runs/release_1_1.rst
bfp_top_release_1_1,bfp_top,7,final,21.9,0.0,6.2,0 (global route),0 (router; wire ECO 0; sign-off drc pass),not read,runs/release_1_1.rst
bfp_lane_release_1_2_build_1,bfp_lane,7,final,-6.7,-10.8,7.3,0 (global route),0 (router; sign-off drc pass; sign-off goals fail: die 17149 um2),not read,runs/power_recovery_1.rst
bfp_lane_release_1_2,bfp_lane,7,final,16.0,0.0,6.7,0 (global route),0 (router; sign-off drc pass),not read,runs/release_1_2.rst
bfp_top_release_1_2,bfp_top,7,final,36.9,0.0,6.6,0 (global route),0 (router; wire ECO 0; sign-off drc pass),not read,runs/release_1_2.rst
bfp_lane_spares_dev_1,bfp_lane,7,final,23.1,0.0,8.5,0 (global route),0 (router; sign-off drc pass; sign-off electrical fail: slew 330 ps at FF),4042.7,runs/spares_eco_1.rst
bfp_lane_spares_slew30_1,bfp_lane,7,final,22.9,0.0,9.6,0 (global route),0 (router; sign-off pass at 4 and 6 threads),4052.7,runs/spares_eco_1.rst
bfp_top_spares_dev_1,bfp_top,7,final,54.3,0.0,7.8,0 (global route),0 (router; sign-off drc pass; levels fail on the lane),4002.8,runs/spares_eco_1.rst
bfp_top_eco_dev_1,bfp_top,7,eco,54.2,0.0,6.8,0 (global route),0 (router; sign-off drc pass; frozen pass; levels and record fail),4002.8,runs/spares_eco_1.rst
bfp_top_release_1_3_gp_1,bfp_top,7,place,not run,not run,not run,GPL-0307 divergence at iteration 310 (routability mode),not run,not run,runs/release_1_3.rst
bfp_lane_release_1_3,bfp_lane,7,final,22.9,0.0,9.6,0 (global route),0 (router; sign-off pass),4052.7,runs/release_1_3.rst
bfp_top_release_1_3,bfp_top,7,final,5.8,0.0,6.0,0 (global route),0 (router; sign-off pass),3975.9,runs/release_1_3.rst
bfp_lane_release_1_4,bfp_lane,7,final,22.9,0.0,9.6,0 (global route),0 (router; sign-off pass),4052.7,runs/release_1_4.rst
bfp_top_release_1_4_pass_1,bfp_top,7,final,13.0,0.0,6.4,0 (global route),0 (router; sign-off electrical fail: 16 pins over the slew limit at FF),3953.2,runs/release_1_4.rst
bfp_top_release_1_4,bfp_top,7,final,13.7,0.0,6.2,0 (global route),0 (router; sign-off pass),3953.5,runs/release_1_4.rst
