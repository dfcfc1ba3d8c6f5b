# Before the top's final report: M8 and M9 resistance, then the setup ECO of the lane's flow
source $::env(BFP_ROOT)/flow/bfp_top/pre_final_report.tcl
source $::env(BFP_ROOT)/flow/bfp_lane/eco.tcl
