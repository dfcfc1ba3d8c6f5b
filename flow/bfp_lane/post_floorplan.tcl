# Lane pins, then every flop swapped for its scan twin
source $::env(LANE_PLAN_DIR)/pins.tcl

source $::env(COMMON_FLOW_DIR)/scan.tcl
scan_swap_flops scan_en
