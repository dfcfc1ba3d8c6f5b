# Port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
