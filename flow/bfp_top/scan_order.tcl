# Scan chains ordered along the built clock tree

# Chains stitched by location before the tree hop between leaves of different branches, and
# between gated and ungated trees, and every such hop needs the derate of its unshared clock
# latency in hold buffers (8,506 on the first clean build, nearly all on scan inputs). Once the
# tree stands, each domain's flops are taken in depth-first order of the tree, so that a hop
# mostly joins two flops of one leaf net and the rest join neighbouring branches. A chain
# changes group (a clock gate's subtree) once where the order enters or leaves that subtree,
# and hold repair buffers those few hops.
source $::env(COMMON_FLOW_DIR)/scan.tcl

proc scan_order_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc scan_order_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flops below a clock net in depth-first order; at each net the nearest load is taken next
proc scan_order_tree { net position_name visited_name } {
  upvar 1 $position_name position
  upvar 1 $visited_name visited
  set order {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "CLK" } {
      if { ![string match spare_* [$inst getName]] } {
        lappend loads [list flop $inst]
      }
    } elseif { [string match ICG* $master] && $pin == "CLK" } {
      lappend loads [list tree $inst [[$inst findITerm GCLK] getNet]]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      lappend loads [list tree $inst [[$inst findITerm Y] getNet]]
    }
  }
  while { [llength $loads] > 0 } {
    set best 0
    set best_distance -1
    for { set i 0 } { $i < [llength $loads] } { incr i } {
      set distance [scan_order_distance $position [scan_order_location [lindex $loads $i 1]]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set load [lindex $loads $best]
    set loads [lreplace $loads $best $best]
    set inst [lindex $load 1]
    if { [lindex $load 0] == "flop" } {
      lappend order $inst
      set position [scan_order_location $inst]
    } else {
      set child [lindex $load 2]
      if { $child == "NULL" || [dict exists $visited [$child getName]] } {
        continue
      }
      dict set visited [$child getName] 1
      set order [concat $order [scan_order_tree $child position visited]]
    }
  }
  return $order
}

# Buffers left with no load once the scan inputs are taken off, and their own dead inputs
proc scan_order_remove_dead_buffers { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr { 1 + [scan_order_remove_dead_buffers $input] }]
}

# Manhattan length of every hop of the chains, from each SI back to its driver
proc scan_order_length {} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set total [expr { $total + [scan_order_distance [scan_order_location $inst] \
          [scan_order_location [$iterm getInst]]] }]
      }
    }
  }
  return [expr { $total / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Restitches the chains of each domain: {root_net first_chain chain_count} in the plan
proc scan_order_chains { plan sync_pattern } {
  set block [ord::get_db_block]
  set before [scan_order_length]

  # spare flops stay off the chains, with their scan inputs tied
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
      lappend flops $inst
    }
  }

  # Every scan input comes off its net first, so the chains' old buffers can go.
  set old_nets [dict create]
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if { $net != "NULL" } {
      dict set old_nets [$net getName] $net
      $si disconnect
    }
  }
  # only the scan_out ports of the chains restitched here: the others carry the lanes' chains
  set chain_ports {}
  dict for {root chains} $plan {
    lassign $chains first count
    for { set chain $first } { $chain < $first + $count } { incr chain } {
      lappend chain_ports [$block findBTerm "scan_out\[$chain\]"]
    }
  }
  foreach port $chain_ports {
    if { $port == "NULL" } {
      utl::error FLW 979 "scan order: a chain of the plan has no scan_out port"
    }
    set net [$port getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set input [[$iterm getInst] findITerm A]
        set input_net [$input getNet]
        if { $input_net != "NULL" } {
          dict set old_nets [$input_net getName] $input_net
          $input disconnect
        }
      }
    }
  }
  set removed 0
  dict for {name net} $old_nets {
    if { [$block findNet $name] != "NULL" } {
      incr removed [scan_order_remove_dead_buffers $net]
    }
  }

  set stitched 0
  dict for {root chains} $plan {
    lassign $chains first count
    set net [$block findNet $root]
    if { $net == "NULL" } {
      utl::error FLW 982 "scan order: no clock net $root"
    }
    set visited [dict create [$net getName] 1]
    set position {0 0}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set position [list [$box xMin] [$box yMin]]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set position [scan_order_location [$iterm getInst]]
      }
    }
    set order [scan_order_tree $net position visited]

    # falling-edge flops lead the chain, as when it was first stitched
    set falling {}
    set rising {}
    foreach inst $order {
      if { [string match SDFL* [[$inst getMaster] getName]] } {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    if { [llength $falling] > 0 && $count != 1 } {
      utl::error FLW 983 "scan order: [llength $falling] falling-edge flops on $root, which has $count chains"
    }
    set per_chain [expr { int(ceil(double([llength $rising]) / $count)) }]
    for { set index 0 } { $index < $count } { incr index } {
      set members [lrange $rising [expr { $index * $per_chain }] [expr { ($index + 1) * $per_chain - 1 }]]
      if { $index == 0 } {
        set members [concat $falling $members]
      }
      if { [llength $members] > $::env(SCAN_CHAIN_LIMIT) } {
        utl::error FLW 984 "scan order: chain [expr { $first + $index }] would hold [llength $members] flops"
      }
      set members [scan_order_stitch [expr { $first + $index }] $members $sync_pattern]
      incr stitched [llength $members]
    }
  }

  if { $stitched != [llength $flops] } {
    utl::error FLW 985 "scan order: $stitched of [llength $flops] scan flops restitched"
  }
  utl::info FLW 986 [format "scan order: %d flops restitched along the clock tree, %d chain buffers removed, hops %.0f um before and %.0f um after" \
    $stitched $removed $before [scan_order_length]]
}

# One chain from scan_in[chain] through the flops to the scan_out[chain] port buffer
proc scan_order_stitch { chain order sync_pattern } {
  if { [llength $order] > 1 && [string match $sync_pattern [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  if { [string match $sync_pattern [[lindex $order end] getName]] } {
    utl::error FLW 987 "scan order: chain $chain ends on [[lindex $order end] getName]"
  }

  set previous_net [scan_port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [scan_output_net $inst]
  }

  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set buffer "NULL"
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer == "NULL" } {
    utl::error FLW 988 "scan order: scan_out\[$chain\] has no port buffer"
  }
  [$buffer findITerm A] connect $previous_net
  utl::info FLW 989 "scan order: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  return $order
}
