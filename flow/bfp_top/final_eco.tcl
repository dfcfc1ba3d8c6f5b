# Before the top's final report: M8 and M9 resistance and the timing ECO
source $::env(BFP_ROOT)/flow/bfp_top/pre_final_report.tcl

# Timing ECO
set ::bfp_eco_label "top eco"
set ::bfp_eco_setup_margin 2.0
# A hold margin of 6 ps, so that flat timing, which reads the lanes' insides as well, and sign-off
# read at least the 5 ps that the release 1.1 job asks for
set ::bfp_eco_hold_margin 6.0
source $::env(BFP_ROOT)/flow/common/eco.tcl
