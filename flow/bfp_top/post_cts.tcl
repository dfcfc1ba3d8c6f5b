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
# registers. It moves next to a driver of the ungated core tree whose edge, plus the buffer's own
# delay, comes within 10 ps of the aimed edge (set below), the one nearest the port, and drives
# the wire to the port from there (window of constraints/bfp_top_forward.tcl). The port
# registers sit on a gated tree, so the ungated tree's nearest leaves are over 100 um away.
proc bfp_forward_clock_on_tree { own_delay } {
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
      lappend candidates [list [expr { abs($arrival + $own_delay - $mean - $::bfp_forward_lead) }] $distance $out_net $arrival $x $y]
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
# The buffer's own delay, with the wire to the port, is known only once it is placed: a first
# choice assumes 120 ps, and the next two take the delay measured on the one before. The choice
# whose edge comes nearest the aimed edge stands.
proc bfp_forward_edge {} {
  estimate_parasitics -placement
  set edge [get_property [sta::find_pin core_clk_out] arrival_max_rise]
  set driver [get_property [sta::find_pin core_clk_out_buffer/A] arrival_max_rise]
  return [list $edge [expr { $edge - $driver }]]
}
# The edge is taken where it leaves the pin, wire included. The estimate puts it late against
# the routed top: against the mean register arrival, clean build 1's edge at the buffer moved by
# -48 ps at SS and -33 ps at FF from this estimate to the extracted parasitics, while the wire to
# the pin (about 95 ps at SS) read alike in both (runs/bfp_top_clock_1.rst). The edge is aimed
# 40 ps after the mean here, so that both corners land inside the 30 ps window.
set ::bfp_forward_lead 40.0
set own_delay 120.0
set best_offset -1
for { set try 1 } { $try <= 3 } { incr try } {
  bfp_forward_clock_on_tree $own_delay
  lassign [bfp_forward_edge] forwarded own_delay
  set mean [bfp_latest_mean_arrival core_clk]
  set offset [expr { abs($forwarded - $mean - $::bfp_forward_lead) }]
  utl::info FLW 936 [format "try %d: core_clk_out edge at %.1f ps, mean register arrival %.1f ps, buffer and wire %.1f ps" \
    $try $forwarded $mean $own_delay]
  if { $best_offset < 0 || $offset < $best_offset } {
    set best_offset $offset
    set best_net [[[[ord::get_db_block] findInst core_clk_out_buffer] findITerm A] getNet]
    set best_location [[[ord::get_db_block] findInst core_clk_out_buffer] getLocation]
  }
  if { $offset <= 10.0 } {
    break
  }
}
# back to the best choice
set forward_buffer [[ord::get_db_block] findInst core_clk_out_buffer]
$forward_buffer setLocation {*}$best_location
set current [[$forward_buffer findITerm A] getNet]
if { [$current getName] != [$best_net getName] } {
  disconnect_pin [$current getName] [sta::find_pin core_clk_out_buffer/A]
  connect_pin [$best_net getName] [sta::find_pin core_clk_out_buffer/A]
}
lassign [bfp_forward_edge] forwarded own_delay
utl::info FLW 937 [format "core_clk_out edge at %.1f ps, mean register arrival %.1f ps" $forwarded [bfp_latest_mean_arrival core_clk]]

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
