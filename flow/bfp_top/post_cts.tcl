# Port budgets against the built tree, the forwarded clock, then repair
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

source $::env(COMMON_FLOW_DIR)/sram_clock.tcl
source $::env(TOP_FLOW_DIR)/forward_clock.tcl
bfp_balance_forwarded_clock 16

# The window sits on a clock net, which repair_timing must leave alone.
set_dont_touch [get_nets core_clk_out]

repair_timing_helper
detailed_placement
check_placement -verbose
