# Tree balanced along the delay lines, port budgets against the built tree, forwarded clock
# onto the trunk, then repair

# The placement's constraints stay loaded while the lines are set. The port budgets take their
# reference registers when the SDC is read after the tree, and OpenSTA can't move an input
# delay's reference pin once it is set, so the SDC is read only once the tree is final.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_balance.tcl
bfp_mend_long_leaves 30.0
bfp_balance_lines 4

set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

# core_clk_out's buffer hangs on the PLL output before the tree, an edge far ahead of the port
# registers. It moves next to a trunk or delay line stage and drives the long wire to the west pin
# from there (window of constraints/bfp_top_forward.tcl). The edge is taken where it leaves the
# pin: the buffer and the wire take 100 to 170 ps, and grow with the distance, so the nodes whose
# edge a linear model puts nearest the aim are each tried in place and the best one stays.
#
# The estimate puts the edge late against the routed top: against the mean register arrival,
# clean build 1's edge at the buffer moved by -48 ps at SS and -33 ps at FF from this estimate
# to the extracted parasitics, while the wire to the pin (about 95 ps at SS) read alike in both
# (runs/bfp_top_clock_1.rst). The edge is aimed 40 ps after the mean here, so that both corners
# land inside the 30 ps window.
proc bfp_forward_candidates { port_x port_y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [$block findInst core_clk_out_buffer]
  set candidates {}
  set queue [list [[[$block findInst u_pll] findITerm clk_out] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term getIoType] != "INPUT" || $inst == $buffer ||
           ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      if { $out_net == "NULL" } {
        continue
      }
      lappend queue $out_net
      if { ![regexp {^bfp_(trunk_[0-9]+|line_[0-9]+)$} [$inst getName]] } {
        continue
      }
      set arrival [get_property [sta::find_pin "[$inst getName]/Y"] arrival_max_rise]
      if { $arrival == "" } {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr { (abs($x - $port_x) + abs($y - $port_y)) / double($dbu) }]
      lappend candidates [list $out_net $arrival $distance $x $y]
    }
  }
  return $candidates
}

proc bfp_forward_try { net x y } {
  set buffer [[ord::get_db_block] findInst core_clk_out_buffer]
  $buffer setLocation $x $y
  set current [[$buffer findITerm A] getNet]
  if { [$current getName] != [$net getName] } {
    disconnect_pin [$current getName] [sta::find_pin core_clk_out_buffer/A]
    connect_pin [$net getName] [sta::find_pin core_clk_out_buffer/A]
  }
  estimate_parasitics -placement
  return [get_property [sta::find_pin core_clk_out] arrival_max_rise]
}

set forward_lead 40.0
set block [ord::get_db_block]
set port_box [[lindex [[$block findBTerm core_clk_out] getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set candidates [bfp_forward_candidates $port_x $port_y]
if { [llength $candidates] == 0 } {
  utl::error FLW 934 "no buffered net of the core tree for core_clk_out"
}
set aim [expr { [bfp_latest_mean_arrival core_clk] + $forward_lead }]

# buffer and wire: 40 ps and 0.63 ps/um, from the first tries on this top
set ranked {}
foreach candidate $candidates {
  lassign $candidate net arrival distance
  set model [expr { $arrival + 40.0 + 0.63 * $distance }]
  lappend ranked [list [expr { abs($model - $aim) }] {*}$candidate]
}
set ranked [lsort -real -index 0 $ranked]
set best_offset -1
foreach candidate [lrange $ranked 0 9] {
  lassign $candidate model_offset net arrival distance x y
  set edge [bfp_forward_try $net $x $y]
  set offset [expr { abs($edge - $aim) }]
  utl::info FLW 936 [format "core_clk_out from %s (%.1f ps, %.1f um from the pin): edge %.1f ps, aim %.1f ps" \
    [$net getName] $arrival $distance $edge $aim]
  if { $best_offset < 0 || $offset < $best_offset } {
    set best_offset $offset
    set best [list $net $x $y]
  }
}
set edge [bfp_forward_try {*}$best]
utl::info FLW 937 [format "core_clk_out edge at %.1f ps from %s, mean register arrival %.1f ps, aimed %.1f ps after it" \
  $edge [[lindex $best 0] getName] [bfp_latest_mean_arrival core_clk] $forward_lead]

# Line stages past the last tap
foreach prefix {bfp_line_ bfp_fab_line_} {
  set line_nets [bfp_line_nets $prefix]
  for { set stage [expr { [llength $line_nets] - 1 }] } { $stage >= 1 } { incr stage -1 } {
    set net [lindex $line_nets $stage]
    if { [llength [$net getITerms]] > 1 } {
      break
    }
    odb::dbInst_destroy [$block findInst $prefix$stage]
    odb::dbNet_destroy $net
  }
  utl::info FLW 933 "delay line $prefix kept to $stage stages"
}

# Clock buffers left driving nothing once the groups moved along the lines, such as the
# builder's repeaters on a line stage that lost its taps
set idle 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if { $output == "NULL" || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" ||
         [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr idle
    set found 1
  }
}
utl::info FLW 930 "$idle idle clock buffers removed"

# Scan chains along the tree, then the long hops and port wires that the new order makes
source $::env(TOP_FLOW_DIR)/scan_order.tcl
set pll_net [[[[ord::get_db_block] findInst u_pll] findITerm clk_out] getNet]
scan_order_chains [dict create [$pll_net getName] {16 4} fab_clk {20 1} ref_clk {21 1}] \
  $::env(SCAN_SYNC_FIRST_STAGE)
estimate_parasitics -placement
repair_design

# Hold margins by class. On clean build 1, hold at FF moved from this stage's estimate to the
# extracted parasitics by at most 6.7 ps on endpoints near the margin whose launch and capture
# flops share a leaf clock net, and by 6.9 ps on functional paths between top registers, which
# HOLD_SLACK_MARGIN covers. On scan hops between two leaf nets it moved by up to 33.7 ps, and on
# paths from the lanes' outputs into the lane port registers by up to 24.0 ps, since the
# estimate misjudges the skew between branches (runs/bfp_top_hold_1.rst). While the flow
# repairs, the capture flops of those hops get 26 ps more hold uncertainty, and the lanes' early
# clock-to-output (about 200 ps at FF) is derated by 10% more, which takes 20 ps off those paths.
proc bfp_cross_leaf_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set si_net [[$inst findITerm SI] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if { $si_net == "NULL" } {
      continue
    }
    foreach iterm [$si_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]] &&
           [[$driver findITerm CLK] getNet] != $clock_net } {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}
set cross_leaf_pins [bfp_cross_leaf_pins]
foreach name $cross_leaf_pins {
  set_clock_uncertainty -hold [expr { 8.0 + 26.0 }] [get_pins $name]
}
set lanes [get_cells {u_lane_nw u_lane_ne u_lane_sw u_lane_se}]
set_timing_derate -early -cell_delay 0.85 $lanes
utl::info FLW 938 "[llength $cross_leaf_pins] scan hops between leaf nets get more hold margin while the flow repairs"

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose

foreach name $cross_leaf_pins {
  unset_clock_uncertainty -hold [get_pins $name]
}
set_timing_derate -early -cell_delay 0.95 $lanes
