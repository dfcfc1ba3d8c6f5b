# Top settings from the clock tree on

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SDC is read again.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BFP_FLOW_SDC = $(TOP_SDC)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree balances the lanes' clock pins by the insertion delay of their timing views. (With the
# PLL's clk_out marked USE CLOCK the builder skipped the core clock net, and its latency
# balancer crashed; clk_out is USE SIGNAL now.)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST)

# Finishing
# The platform gives M8 and M9 no resistance, which stops the final report's grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
LANE_GDS ?= $(BFP_ROOT)/build/bfp_lane/results/asap7/bfp_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
# The PLL is a black box with no layout here, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = bfp_pll
