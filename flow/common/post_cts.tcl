# SRAMs back on the tree, then the port budgets against the built tree
bfp_attach_sram_clocks

# The SDC places the port budgets at the mean register arrival, known only now.
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
