# Outline from the top plan
source $::env(TOP_PLAN_DIR)/floorplan.tcl
