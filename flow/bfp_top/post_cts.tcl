# Forwarded clock onto the tree, port budgets against the built tree, then repair

set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

# core_clk_out's buffer hangs on the PLL output before the tree, an edge far ahead of the port
# registers. It moves next to a driver of the ungated core tree whose edge, plus the buffer's own
# delay, comes within 10 ps of the mean register arrival, the one nearest the port, and drives
# the wire to the port from there (window of constraints/bfp_top_forward.tcl). The port
# registers sit on a gated tree, so the ungated tree's nearest leaves are over 100 um away.
proc bfp_forward_clock_on_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [$block findInst core_clk_out_buffer]
  if { $buffer == "NULL" } {
    utl::error FLW 933 "core_clk_out_buffer is missing after the clock tree"
  }
  set pll_net [[[$block findInst u_pll] findITerm clk_out] getNet]
  set box [[lindex [[$block findBTerm core_clk_out] getBPins] 0] getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set mean [bfp_latest_mean_arrival core_clk]
  set own_delay 30.0

  set candidates {}
  set queue [list $pll_net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term getIoType] != "INPUT" || $inst == $buffer } {
        continue
      }
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if { $out_net == "NULL" } {
        continue
      }
      lappend queue $out_net
      set arrival [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
      if { $arrival == "" } {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr { (abs($x - $port_x) + abs($y - $port_y)) / double($dbu) }]
      lappend candidates [list [expr { abs($arrival + $own_delay - $mean) }] $distance $out_net $arrival $x $y]
    }
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 934 "no buffered net of the core tree for core_clk_out"
  }

  # nearest of those within 10 ps, else the closest in time
  set close {}
  foreach candidate $candidates {
    if { [lindex $candidate 0] <= 10.0 } {
      lappend close $candidate
    }
  }
  if { [llength $close] > 0 } {
    set chosen [lindex [lsort -real -index 1 $close] 0]
  } else {
    set chosen [lindex [lsort -real -index 0 $candidates] 0]
  }
  lassign $chosen offset best_distance best best_arrival x y
  $buffer setLocation $x $y
  set current [[$buffer findITerm A] getNet]
  disconnect_pin [$current getName] [sta::find_pin core_clk_out_buffer/A]
  connect_pin [$best getName] [sta::find_pin core_clk_out_buffer/A]
  utl::info FLW 935 [format "core_clk_out_buffer on %s, driven at %.1f ps against a mean register arrival of %.1f ps, %.1f um from the port" \
    [$best getName] $best_arrival $mean $best_distance]
}
bfp_forward_clock_on_tree
estimate_parasitics -placement
set forwarded [get_property [sta::find_pin core_clk_out_buffer/Y] arrival_max_rise]
utl::info FLW 936 [format "core_clk_out edge at %.1f ps, mean register arrival %.1f ps" $forwarded [bfp_latest_mean_arrival core_clk]]

# The scan chains hop between the gated and the ungated trees, which share only the root buffer,
# and their hold needs more buffers than the resizer's default share of 20%.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
