# Routed lane abstract in the database, checked before routing
source $::env(TOP_FLOW_DIR)/lane_master.tcl
bfp_check_lane_master $::env(BFP_LANE_LEF)
