# Forwarded clock onto the tree, port budgets against the built tree, then repair

set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

# Gated branches. The tree builder balances a clock gate's subtree against the ungated tree only
# coarsely: on the first routed top the port registers of the east lanes, behind their row gates,
# saw the clock about 75 ps before the ungated registers, and the paths from the distributor into
# them missed setup by 59 ps (runs/bfp_top_route_1.rst). Each gate whose registers' mean arrival
# is more than 12 ps before the ungated registers' mean gets delay buffers (the tree's own buffer)
# in front of its clock pin, placed at the gate, until the means agree within half a buffer.

# Group of a register: the first driver, up its clock net through buffers and inverters, that is
# not a buffer: a clock gate, or the clock source.
proc bfp_clock_group { inst } {
  set term [$inst findITerm CLK]
  if { $term == "NULL" || [$term getNet] == "NULL" } {
    return ""
  }
  set net [$term getNet]
  for { set i 0 } { $i < 64 } { incr i } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return "port"
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [$driver getName]
  }
  return ""
}

# Mean slow arrival of the registers of each group, as a dict of group {sum count}
proc bfp_group_arrivals {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match SDF* $master] && ![string match DFF* $master] } {
      continue
    }
    set group [bfp_clock_group $inst]
    if { $group == "" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if { $pin == "NULL" || $pin == "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" } {
      continue
    }
    if { ![dict exists $groups $group] } {
      dict set groups $group {0.0 0}
    }
    lassign [dict get $groups $group] sum count
    dict set groups $group [list [expr { $sum + $arrival }] [incr count]]
  }
  return $groups
}

proc bfp_balance_gated_trees { root_group buffer_master step_ps } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    estimate_parasitics -placement
    set groups [bfp_group_arrivals]
    if { ![dict exists $groups $root_group] } {
      utl::error FLW 940 "no registers on the ungated tree of $root_group"
    }
    lassign [dict get $groups $root_group] sum count
    set target [expr { $sum / $count }]
    set changed 0
    dict for {group entry} $groups {
      set gate [$block findInst $group]
      if { $gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]] } {
        continue
      }
      lassign $entry sum count
      set mean [expr { $sum / $count }]
      set early [expr { $target - $mean }]
      utl::info FLW 941 [format "pass %d: %s, %d registers at %.1f ps, ungated at %.1f ps" \
        $pass $group $count $mean $target]
      if { $count < 8 || $early <= 12.0 } {
        continue
      }
      set buffers [expr { max(1, int(round($early / $step_ps))) }]
      lassign [$gate getLocation] x y
      set clock_term [$gate findITerm CLK]
      for { set b 0 } { $b < $buffers } { incr b } {
        set name "bfp_gate_delay_[incr ::bfp_gate_delay_count]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set parent [$clock_term getNet]
        $clock_term disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $clock_term connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      incr changed $buffers
      utl::info FLW 942 [format "%s: %d delay buffers ahead of the gate, %.1f ps early" $group $buffers $early]
    }
    incr added $changed
    if { $changed == 0 } {
      break
    }
  }
  global_connect
  utl::info FLW 943 "$added delay buffers ahead of clock gates"
}
set ::bfp_gate_delay_count 0
bfp_balance_gated_trees u_pll BUFx12_ASAP7_75t_L 25.0

# core_clk_out's buffer hangs on the PLL output before the tree, an edge far ahead of the port
# registers. It moves next to a driver of the core tree and drives the long wire to the west pin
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
