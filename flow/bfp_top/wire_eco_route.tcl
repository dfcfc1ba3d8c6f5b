# Detailed routing of the slew ECO (flow/bfp_top/wire_eco.tcl), with the nets in
# BFP_ECO_UNROUTE taken off first
read_db $::env(RESULTS_DIR)/5_4_wire_eco.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/fastroute.tcl

foreach name $::env(BFP_ECO_UNROUTE) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 986 "wire eco: no net $name"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set drc_report $::env(REPORTS_DIR)/5_wire_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  utl::error FLW 983 "wire eco: detailed routing left violations ($drc_report)"
}
if { ![design_is_routed] } {
  utl::error FLW 984 "wire eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
