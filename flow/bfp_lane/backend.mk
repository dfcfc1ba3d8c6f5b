# Probe lane settings from the clock tree on

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SRAMs join the tree and the SDC is read again.
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BFP_FLOW_SDC = $(LANE_SDC)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair
# Flat timing read hold inside a block 4 to 6 ps worse than the block alone, so we keep a margin.
export HOLD_SLACK_MARGIN = 15
# Repair aimed at zero left the routed lane at -19.83 ps in its final report and -13.1 ps in
# sign-off, on the reset-to-row-gate-enable paths (runs/bfp_lane_signoff_2.rst): the extracted
# parasitics read worse than the estimates that repair works on, so repair aims 30 ps past zero.
export SETUP_SLACK_MARGIN = 30

# Finishing
# The SRAM has no layout in the platform, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram_256x64
