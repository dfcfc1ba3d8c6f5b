# Lane pins, SRAM clock gate drive, then every flop swapped for its scan twin
source $::env(LANE_PLAN_DIR)/pins.tcl

source $::env(COMMON_FLOW_DIR)/sram_clock.tcl
bfp_size_sram_clock_gates

source $::env(COMMON_FLOW_DIR)/scan.tcl
scan_swap_flops scan_en
