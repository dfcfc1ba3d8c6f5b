# Forwarded clock onto the tree, port budgets against the built tree, then repair

# core_clk_out's buffer hung on the PLL output before the tree, an edge far ahead of the port
# registers. Its input now goes on the net that drives the leaf of the core clock tree with a
# pin nearest the core_clk_out port: the buffer becomes a sibling of that leaf's driver, at the
# same depth, so its edge comes with the registers' (window of constraints/bfp_top_forward.tcl).
proc bfp_forward_clock_on_tree {} {
  set block [ord::get_db_block]
  set buffer [$block findInst core_clk_out_buffer]
  if { $buffer == "NULL" } {
    utl::error FLW 933 "core_clk_out_buffer is missing after the clock tree"
  }
  set input [$buffer findITerm A]
  set root [$input getNet]
  set port [$block findBTerm core_clk_out]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_distance -1
  foreach leaf [bfp_tree_leaves $root] {
    set driver [bfp_net_driver $leaf]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set distance [bfp_net_distance $leaf $x $y]
    if { $distance >= 0 && ($best_distance < 0 || $distance < $best_distance) } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 934 "no buffered leaf below [$root getName] for core_clk_out"
  }
  set parent [[[bfp_net_driver $best] findITerm A] getNet]
  disconnect_pin [$root getName] [sta::find_pin core_clk_out_buffer/A]
  connect_pin [$parent getName] [sta::find_pin core_clk_out_buffer/A]
  utl::info FLW 935 "core_clk_out_buffer on [$parent getName], beside leaf [$best getName], [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] um from the port"
}
bfp_forward_clock_on_tree

set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

# The scan chains hop between the gated and the ungated trees, which share only the root buffer,
# and their hold needs more buffers than the resizer's default share of 20%.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
