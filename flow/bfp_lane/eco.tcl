# The lane's timing ECO on the routed, filled database, before the final reports: Vt swaps by
# flow/common/eco.tcl, which the top's final stage runs too.
#
# Hold margin: flat timing of the top read hold inside the lane copies 6.6 ps worse than the lane
# alone (top build 2: -1.9 ps at FF on configuration-queue-to-SRAM paths whose lane sign-off read
# +4.7 ps; runs/bfp_top_clock_1.rst). The lane therefore leaves 12 ps of hold at its own ECO, and
# a hold swap must leave 12 ps of setup through the cell, which keeps the lane's setup margin
# for the top.
set ::bfp_eco_label "lane eco"
set ::bfp_eco_setup_margin 2.0
set ::bfp_eco_hold_margin 12.0
set ::bfp_eco_setup_guard 12.0
source $::env(COMMON_FLOW_DIR)/eco.tcl
