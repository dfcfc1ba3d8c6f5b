# Top settings from the clock tree on

# Hold repair margin
# On clean build 1, hold at FF moved from the clock tree stage's estimate to the extracted
# parasitics by at most 6.7 ps on paths near the margin between flops of one leaf clock net, and
# 6.9 ps on functional paths outside the lane ports (runs/bfp_top_hold_1.rst). The classes with
# larger moves get their own margin in flow/bfp_top/post_cts.tcl.
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SDC is read again.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BFP_FLOW_SDC = $(TOP_SDC)
export BFP_LANE_CLOCK = $(LANE_VIEW_DIR)/bfp_lane_ss.clock
export BFP_SCAN_SDC = $(BFP_ROOT)/constraints/bfp_top_scan.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree balances the lanes' clock pins by the insertion delay of their timing views. (With the
# PLL's clk_out marked USE CLOCK the builder skipped the core clock net, and its latency
# balancer crashed; clk_out is USE SIGNAL now.)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)

# Routing, with the lane master checked against the routed lane's abstract first, and the west
# row inputs repaired with more hold margin in the global route stage
export BFP_LANE_LEF = $(LANE_VIEW_DIR)/bfp_lane.lef
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/check_lane_master.tcl

# Finishing
# The platform gives M8 and M9 no resistance, which stops the final report's grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
LANE_GDS ?= $(BFP_ROOT)/build/bfp_lane/results/asap7/bfp_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
# The PLL is a black box with no layout here, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = bfp_pll
