# After the global route stage's repair, before its database and SDC are written: the extra hold
# margin of flow/bfp_top/pre_global_route.tcl comes off again.
unset_clock_uncertainty -hold [get_pins $::bfp_row_capture]
utl::info FLW 953 "extra hold margin taken off [llength $::bfp_row_capture] registers"
