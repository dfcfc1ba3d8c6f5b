# Before the top's final report: M8 and M9 resistance and the timing ECO
source $::env(BFP_ROOT)/flow/bfp_top/pre_final_report.tcl

# Timing ECO
set ::bfp_eco_label "top eco"
set ::bfp_eco_setup_margin 2.0
set ::bfp_eco_hold_margin 2.0
source $::env(BFP_ROOT)/flow/common/eco.tcl
