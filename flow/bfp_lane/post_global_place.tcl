# Lane scan chains, stitched by placement in the core clock domain
source $::env(COMMON_FLOW_DIR)/scan.tcl

set outside {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [scan_clock_root $inst] != "clk" } {
    lappend outside [$inst getName]
  }
}
if { [llength $outside] > 0 } {
  utl::error FLW 910 "scan: [llength $outside] flops are not clocked from clk, such as [lindex $outside 0]"
}

set lengths [scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) 5.0 $::env(SCAN_SYNC_FIRST_STAGE)]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report "chain flops"
set chain 0
foreach length $lengths {
  puts $report "$chain $length"
  incr chain
}
close $report

# Spare cells, denser by the control units, once the chains are stitched
source $::env(COMMON_FLOW_DIR)/spares.tcl
set block [ord::get_db_block]
spare_place bfp_lane [[$block findBTerm clk] getNet] $::env(REPORTS_DIR)/3_spares.txt
