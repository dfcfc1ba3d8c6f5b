# Top scan chains, one clock domain each, stitched by placement
source $::env(TOP_FLOW_DIR)/scan.tcl

set domains [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend domains [top_scan_domain $inst] $inst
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
  set flops [dict get $domains $domain]
  if { [llength $flops] > $count * $::env(SCAN_CHAIN_LIMIT) } {
    utl::error FLW 932 "scan: [llength $flops] flops on $domain exceed $count chains of $::env(SCAN_CHAIN_LIMIT)"
  }

  # Falling-edge flops lead their chain, so each keeps its own bit through a shift cycle.
  set falling {}
  set rising {}
  foreach inst $flops {
    if { [string match SDFL* [[$inst getMaster] getName]] } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  if { [llength $falling] > 0 && $count != 1 } {
    utl::error FLW 933 "scan: falling-edge flops on $domain, which has $count chains"
  }
  set orders [top_chain_orders $rising $count 5.0]
  if { [llength $falling] > 0 } {
    set orders [list [concat [lindex [top_chain_orders $falling 1 5.0] 0] [lindex $orders 0]]]
  }

  for { set index 0 } { $index < $count } { incr index } {
    set chain [expr { $first + $index }]
    set order [top_stitch_chain $chain [lindex $orders $index] $::env(SCAN_SYNC_FIRST_STAGE)]
    puts $report "$chain [llength $order] $domain"
  }
}
close $report
