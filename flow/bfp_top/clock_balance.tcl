# Clock groups set along the delay lines of flow/bfp_top/clock_trunk.tcl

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

# Groups along the delay lines. The lane pins' mean arrival plus the lanes' own mean register
# arrival (from their views) is where the top's registers must sit; the ungated root and each
# gate's branch are moved to the line stage whose arrival brings their group nearest it. On the
# fabric clock, station 1 is moved along its line until it leads station 2 by fabric_skew, which
# keeps both stations inside the port-register window of 50 ps around the fabric mean, and the
# reset synchronizer's root goes to the stage nearest that mean.
proc bfp_line_nets { prefix } {
  set block [ord::get_db_block]
  set first [$block findInst ${prefix}1]
  if { $first == "NULL" } {
    utl::error FLW 944 "no delay line ${prefix}"
  }
  set nets [list [[$first findITerm A] getNet]]
  set stage 1
  while { [set inst [$block findInst $prefix$stage]] != "NULL" } {
    lappend nets [[$inst findITerm Y] getNet]
    incr stage
  }
  return $nets
}

proc bfp_net_arrival { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  utl::error FLW 944 "no driver on [$net getName]"
}

# Mean late arrival at the register clock pins below a net, through buffers and clock gates
proc bfp_subtree_mean { net } {
  set sum 0.0
  set count 0
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] && [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* [$master getName]] } {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
        incr count
      } elseif { [string match BUF* [$master getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* [$master getName]] } {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 947 "no registers below [$net getName]"
  }
  return [list [expr { $sum / $count }] $count]
}

proc bfp_extend_line { prefix } {
  set block [ord::get_db_block]
  set nets [bfp_line_nets $prefix]
  set last [$block findInst $prefix[expr { [llength $nets] - 1 }]]
  lassign [$last getLocation] x y
  set master [$last getMaster]
  set name $prefix[llength $nets]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect [lindex $nets end]
  [$inst findITerm Y] connect $net
  $inst setLocation $x [expr { $y + [$master getHeight] }]
  $inst setPlacementStatus PLACED
  utl::info FLW 945 "delay line $prefix extended to [llength $nets] stages"
}

# Moves a buffer's input along a line; 1 if the line is too short for the aim.
proc bfp_retap { buffer_name prefix target } {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  set nets [bfp_line_nets $prefix]
  set current [lsearch -exact $nets [$input getNet]]
  if { $current < 0 } {
    utl::error FLW 946 "$buffer_name is not on the delay line $prefix"
  }
  lassign [bfp_subtree_mean [[$buffer findITerm Y] getNet]] mean count
  set base [bfp_net_arrival [lindex $nets $current]]
  set best $current
  set best_error [expr { abs($mean - $target) }]
  for { set stage 0 } { $stage < [llength $nets] } { incr stage } {
    set predicted [expr { $mean + [bfp_net_arrival [lindex $nets $stage]] - $base }]
    if { abs($predicted - $target) < $best_error - 5.0 } {
      set best $stage
      set best_error [expr { abs($predicted - $target) }]
    }
  }
  utl::info FLW 948 [format "%s: %d registers at %.1f ps from line stage %d, aim %.1f ps, stage %d next" \
    $buffer_name $count $mean $current $target $best]
  if { $best != $current } {
    $input disconnect
    $input connect [lindex $nets $best]
  }
  return [expr { $best == [llength $nets] - 1 && $mean + [bfp_net_arrival [lindex $nets $best]] - $base < $target - 10.0 }]
}

proc bfp_lane_target {} {
  set file [open $::env(BFP_LANE_CLOCK)]
  set text [read $file]
  close $file
  if { ![regexp {mean_register_arrival\s+([-0-9.]+)} $text -> inside] } {
    utl::error FLW 949 "no mean register arrival in $::env(BFP_LANE_CLOCK)"
  }
  set sum 0.0
  foreach lane {u_lane_nw u_lane_ne u_lane_sw u_lane_se} {
    set pin_arrival [get_property [sta::find_pin $lane/clk] arrival_max_rise]
    utl::info FLW 939 [format "%s clock pin at %.1f ps" $lane $pin_arrival]
    set sum [expr { $sum + $pin_arrival }]
  }
  # the timer's arrivals here are late ones, with the SDC's 5% derate
  return [expr { $sum / 4 + 1.05 * $inside }]
}

proc bfp_fab_trunk_last {} {
  set stage 1
  while { [[ord::get_db_block] findInst bfp_fab_trunk_[expr { $stage + 1 }]] != "NULL" } {
    incr stage
  }
  return $stage
}

proc bfp_line_report { prefix pass } {
  set arrivals {}
  foreach net [bfp_line_nets $prefix] {
    lappend arrivals [format %.1f [bfp_net_arrival $net]]
  }
  utl::info FLW 931 "pass $pass: $prefix stage arrivals $arrivals ps"
}


# Passes of the balance on placement parasitics, then the groups as they stand
proc bfp_balance_lines { passes } {
  set fabric_skew 70.0
  set block [ord::get_db_block]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    estimate_parasitics -placement
    set target [bfp_lane_target]
    bfp_line_report bfp_line_ $pass
    set short [bfp_retap bfp_trunk_top bfp_line_ $target]
    foreach inst [$block getInsts] {
      if { ![string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
      set short [expr { [bfp_retap bfp_gate_$name bfp_line_ $target] || $short }]
    }
    if { $short } {
      bfp_extend_line bfp_line_
    }
    bfp_line_report bfp_fab_line_ $pass
    set south_root [[[$block findInst bfp_fab_trunk_[bfp_fab_trunk_last]] findITerm Y] getNet]
    set south [lindex [bfp_subtree_mean $south_root] 0]
    set short [bfp_retap bfp_fab_north bfp_fab_line_ [expr { $south - $fabric_skew }]]
    set fabric_mean [lindex [bfp_subtree_mean [[[$block findInst bfp_fab_line_0] findITerm Y] getNet]] 0]
    set short [expr { [bfp_retap bfp_fab_mean bfp_fab_line_ $fabric_mean] || $short }]
    if { $short } {
      bfp_extend_line bfp_fab_line_
    }
  }
  estimate_parasitics -placement
  dict for {group entry} [bfp_group_arrivals] {
    lassign $entry sum count
    utl::info FLW 943 [format "clock group %s: %d registers at %.1f ps" $group $count [expr { $sum / $count }]]
  }
  foreach root [list bfp_fab_north bfp_fab_mean bfp_fab_trunk_[bfp_fab_trunk_last] bfp_fab_line_0] {
    lassign [bfp_subtree_mean [[[$block findInst $root] findITerm Y] getNet]] mean count
    utl::info FLW 943 [format "fabric registers below %s: %d at %.1f ps" $root $count $mean]
  }
}

# Top-level pin whose clock reaches a register through buffers and inverters only
proc bfp_clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set i 0 } { $i < 64 } { incr i } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return [join [lmap bterm [$net getBTerms] { $bterm getName }]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers far from the leaf buffer that clocks them. The tree builder's clusters of the ungated
# registers, which lie scattered over the die, left one register 75 um from its leaf buffer on the
# first candidate of release 1.1 (its clock slew 91.8 ps at TT in sign-off, 60 allowed). Each
# register more than `limit` um from its leaf buffer moves to the nearest leaf buffer of its own
# group, where that one is nearer by 10 um or more.
proc bfp_mend_long_leaves { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match SDF* $master] && ![string match DFF* $master] } {
      continue
    }
    set term [$inst findITerm CLK]
    if { $term == "NULL" || [$term getNet] == "NULL" } {
      continue
    }
    set driver "NULL"
    foreach candidate [[$term getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set group [bfp_clock_group $inst]
    if { $group == "port" } {
      # clocks from different pins (fab_clk, ref_clk) are different groups
      set group "port [bfp_clock_port $inst]"
    }
    dict set leaves $group [$driver getName] $driver
    lappend registers [list $inst $driver $group]
  }
  set moved 0
  foreach entry $registers {
    lassign $entry inst driver group
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($dbu) }]
    if { $distance <= $limit } {
      continue
    }
    set best $driver
    set best_distance $distance
    dict for {name leaf} [dict get $leaves $group] {
      lassign [$leaf getLocation] lx ly
      set d [expr { (abs($x - $lx) + abs($y - $ly)) / double($dbu) }]
      if { $d < $best_distance - 10.0 } {
        set best $leaf
        set best_distance $d
      }
    }
    if { $best == $driver } {
      utl::info FLW 951 [format "%s stays %.1f um from its leaf buffer %s: none of its group is nearer" \
        [$inst getName] $distance [$driver getName]]
      continue
    }
    set term [$inst findITerm CLK]
    $term disconnect
    $term connect [[$best findITerm Y] getNet]
    utl::info FLW 950 [format "%s: leaf buffer %s at %.1f um for %s at %.1f um" \
      [$inst getName] [$best getName] $best_distance [$driver getName] $distance]
    incr moved
  }
  utl::info FLW 950 "$moved registers moved to a nearer leaf buffer of their group"
}
