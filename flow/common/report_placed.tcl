# Placed timing in mode func: setup at the slow corner, hold at the fast corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.txt
set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
set summary "placed setup WNS [format %.1f $setup_wns] ps TNS [format %.1f $setup_tns] ps (slow), hold WNS [format %.1f $hold_wns] ps (fast)"

set out [open $report w]
puts $out $summary
close $out
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_design_area >> $report
puts $summary
