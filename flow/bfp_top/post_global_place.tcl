# Top scan chains, one clock domain each, stitched by placement
source $::env(COMMON_FLOW_DIR)/scan.tcl

set domains [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend domains [scan_clock_root $inst] $inst
  }
}

# first chain and chain count of each domain
set chain_plan [dict create u_pll/clk_out {16 4} fab_clk {20 1} ref_clk {21 1}]
dict for {domain flops} $domains {
  if { ![dict exists $chain_plan $domain] } {
    utl::error FLW 930 "scan: [llength $flops] flops clocked from '$domain', such as [[lindex $flops 0] getName]"
  }
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report "chain flops domain"
dict for {domain chains} $chain_plan {
  lassign $chains first count
  if { ![dict exists $domains $domain] } {
    utl::error FLW 931 "scan: no flops clocked from $domain"
  }
  set lengths [scan_stitch_domain $first $count [dict get $domains $domain] \
    $::env(SCAN_CHAIN_LIMIT) 5.0 $::env(SCAN_SYNC_FIRST_STAGE)]
  set chain $first
  foreach length $lengths {
    puts $report "$chain $length $domain"
    incr chain
  }
}
close $report

# Spare cells, denser by the control units, once the chains are stitched
source $::env(COMMON_FLOW_DIR)/spares.tcl
set block [ord::get_db_block]
spare_place bfp_top [[[$block findInst u_pll] findITerm clk_out] getNet] $::env(REPORTS_DIR)/3_spares.txt
