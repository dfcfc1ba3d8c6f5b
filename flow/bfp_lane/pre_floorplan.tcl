# Outline from the lane plan
source $::env(LANE_PLAN_DIR)/floorplan.tcl
