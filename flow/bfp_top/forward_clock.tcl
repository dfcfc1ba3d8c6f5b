# core_clk_out from a leaf of the core tree
#
# Before the tree the pin's buffer hangs off the PLL output, some 250 ps ahead of the registers.
# We try it on the leaf nets nearest to it and keep the one whose window slack is best, judged
# with the constraints of constraints/bfp_top_forward.tcl.

proc bfp_pin_window_slack { pin } {
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  return [expr { min($late, $early) }]
}

proc bfp_balance_forwarded_clock { candidates } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk_out] getNet]
  set buffer {}
  foreach term [$port_net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      set buffer [$term getInst]
    }
  }
  if { $buffer == {} } {
    utl::error FLW 930 "core_clk_out has no buffer to move"
  }
  set input {}
  set output {}
  foreach term [$buffer getITerms] {
    if { [$term isSupply] } {
      continue
    }
    if { [$term getIoType] == "INPUT" } {
      set input $term
    } elseif { [$term getIoType] == "OUTPUT" } {
      set output $term
    }
  }
  set root [[[$block findInst u_pll] findITerm clk_out] getNet]
  if { [$input getNet] == "NULL" } {
    $input connect $root
    estimate_parasitics -placement
  }
  set out_pin [get_pins [$buffer getName]/[[$output getMTerm] getName]]
  set location [$buffer getLocation]

  # nearest leaves first
  set ranked {}
  foreach leaf [bfp_tree_leaves $root] {
    set driver [bfp_net_driver_location $leaf]
    if { $driver == {} } {
      continue
    }
    set distance [expr { abs([lindex $driver 0] - [lindex $location 0]) + abs([lindex $driver 1] - [lindex $location 1]) }]
    lappend ranked [list $distance $leaf]
  }
  set ranked [lrange [lsort -integer -index 0 $ranked] 0 [expr { $candidates - 1 }]]

  set best $root
  set best_slack [bfp_pin_window_slack $out_pin]
  set report [open $::env(REPORTS_DIR)/4_forwarded_clock.txt w]
  puts $report "net window_slack_ps"
  puts $report "[$root getName] $best_slack"
  foreach entry $ranked {
    set leaf [lindex $entry 1]
    $input disconnect
    $input connect $leaf
    estimate_parasitics -placement
    set slack [bfp_pin_window_slack $out_pin]
    puts $report "[$leaf getName] $slack"
    if { $slack > $best_slack } {
      set best $leaf
      set best_slack $slack
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts $report "chosen [$best getName] $best_slack"
  close $report
  utl::info FLW 931 "core_clk_out buffer on [$best getName], window slack $best_slack"
}
