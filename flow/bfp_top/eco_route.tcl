# Detailed routing of the metal-only ECO (flow/bfp_top/eco_spares.tcl), with the nets in
# BFP_ECO_UNROUTE taken off first. Fill cells stay as the base placed them.
read_db $::env(RESULTS_DIR)/5_eco_edit.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/fastroute.tcl

foreach name $::env(BFP_ECO_UNROUTE) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1010 "eco: no net $name"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  utl::error FLW 1011 "eco: detailed routing left violations ($drc_report)"
}
if { ![design_is_routed] } {
  utl::error FLW 1012 "eco: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
