# Spare cells for metal-only ECOs, placed in clusters after global placement

# One cluster: every kind that a control-logic change uses, with a second copy of the commonest
# gates. The kit has no two-input multiplexer. Gates take the logic's threshold flavour and the
# flop the registers' flavour.
set ::spare_kinds {
  inv1    INVx1_ASAP7_75t_R    2
  inv2    INVx2_ASAP7_75t_R    1
  buf2    BUFx2_ASAP7_75t_R    1
  buf4    BUFx4_ASAP7_75t_R    1
  nand2   NAND2x1_ASAP7_75t_R  2
  nor2    NOR2x1_ASAP7_75t_R   2
  and2    AND2x2_ASAP7_75t_R   2
  or2     OR2x2_ASAP7_75t_R    2
  aoi21   AOI21x1_ASAP7_75t_R  1
  oai21   OAI21x1_ASAP7_75t_R  1
  xor2    XOR2x1_ASAP7_75t_R   1
  xnor2   XNOR2x1_ASAP7_75t_R  1
  tiehi   TIEHIx1_ASAP7_75t_R  1
  tielo   TIELOx1_ASAP7_75t_R  1
  flop    SDFHx1_ASAP7_75t_L   1
}

# Per level: the control units, the cluster count and the distance within which every register
# of those units has a whole cluster, every cell of it. The top's control units spread over 130
# by 120 um, so 45 um there takes 6 of the 10 clusters and leaves 4 for the rest of the spine.
# The top's remaining clusters go only where the core clock already runs: on the development
# build one at the north edge, beside the fabric stations, left its flop at the end of a branch
# of its own with 56.2 ps of clock slew at TT against 60.
set ::spare_plan {
  bfp_lane {units {u_grant.* g_context* u_config.*} clusters 12 radius_um 30.0 rest logic}
  bfp_top  {units {u_config.* u_stats.* u_distributor.* u_rob.*} clusters 10 radius_um 45.0 rest clock}
}

# The cover aims this far inside the distance: legalizing spreads a cluster over about 3 um,
# and the registers move after global placement (21.4 to 23.5 um at the lane's clock tree).
set ::spare_allowance_um 5.0

# Inputs that go to the cluster's tie-high cell; every other input goes to its tie-low cell,
# which splits the pins about evenly between the two.
set ::spare_high_kinds {nand2 and2 aoi21 xnor2}

proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spare_distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

# Cluster centres: first a greedy cover of the control units' registers within the radius, then
# the farthest points of the remaining logic, or of the registers on the clock net, until the
# count is reached.
proc spare_sites { unit_patterns clusters radius_um rest clock_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # a bin's registers lie within its diagonal of the bin's centroid
  set bin [expr { 3 * $dbu }]
  set radius [expr { ($radius_um - $::spare_allowance_um) * $dbu - hypot($bin, $bin) }]

  set registers [dict create]
  set logic {}
  set clocked {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    set centre [spare_centre $inst]
    if { [incr count] % 16 == 0 } {
      lappend logic $centre
    }
    if { ![$master isSequential] } {
      continue
    }
    set clock_term [$inst findITerm CLK]
    if { $clock_term != "NULL" && [$clock_term getNet] != "NULL" } {
      set net [$clock_term getNet]
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
          set net [[[$driver getInst] findITerm CLK] getNet]
        }
      }
      if { $net == $clock_net } {
        lappend clocked $centre
      }
    }
    foreach pattern $unit_patterns {
      if { [string match $pattern [$inst getName]] } {
        set key [list [expr { [lindex $centre 0] / $bin }] [expr { [lindex $centre 1] / $bin }]]
        dict lappend registers $key $centre
        break
      }
    }
  }
  if { [dict size $registers] == 0 } {
    utl::error FLW 1020 "spares: no registers match $unit_patterns"
  }

  # greedy cover, bins weighted by their registers
  set bins {}
  dict for {key points} $registers {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    lappend bins [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }] [llength $points]]
  }
  set uncovered $bins
  set sites {}
  while { [llength $uncovered] > 0 } {
    set best {}
    set best_weight -1
    foreach candidate $bins {
      set weight 0
      foreach target $uncovered {
        if { [spare_distance $candidate $target] <= $radius } {
          incr weight [lindex $target 2]
        }
      }
      if { $weight > $best_weight } {
        set best $candidate
        set best_weight $weight
      }
    }
    lappend sites [lrange $best 0 1]
    set left {}
    foreach target $uncovered {
      if { [spare_distance $best $target] > $radius } {
        lappend left $target
      }
    }
    set uncovered $left
  }
  set cover_sites [llength $sites]
  if { $cover_sites > $clusters } {
    utl::error FLW 1021 "spares: the control units need $cover_sites clusters, more than the $clusters planned"
  }

  # the rest spread over the logic
  set candidates [expr { $rest == "clock" ? $clocked : $logic }]
  if { [llength $candidates] == 0 } {
    utl::error FLW 1025 "spares: no $rest points for the clusters outside the control units"
  }
  while { [llength $sites] < $clusters } {
    set best {}
    set best_distance -1
    foreach point $candidates {
      set nearest -1
      foreach site $sites {
        set distance [spare_distance $point $site]
        if { $nearest < 0 || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $best_distance } {
        set best $point
        set best_distance $nearest
      }
    }
    lappend sites $best
  }

  # worst distance from a control register to its nearest cluster
  set worst 0
  dict for {key points} $registers {
    foreach point $points {
      set nearest -1
      foreach site [lrange $sites 0 [expr { $cover_sites - 1 }]] {
        set distance [spare_distance $point $site]
        if { $nearest < 0 || $distance < $nearest } {
          set nearest $distance
        }
      }
      set worst [expr { max($worst, $nearest) }]
    }
  }
  utl::info FLW 1022 [format "spares: %d clusters, %d of them covering the control units, farthest register %.1f um" \
    $clusters $cover_sites [expr { $worst / double($dbu) }]]
  return [list $sites $cover_sites]
}

# Creates the clusters. Gates and tie cells are dont_touch; the flop is left free, since the
# clock tree builder stops on a dont_touch sink (ODB-0370), and is clocked from clock_net.
proc spare_place { level clock_net report_file } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set plan [dict get $::spare_plan $level]
  lassign [spare_sites [dict get $plan units] [dict get $plan clusters] [dict get $plan radius_um] \
             [dict get $plan rest] $clock_net] sites cover_sites

  set report [open $report_file w]
  puts $report "instance kind master x_um y_um cluster"
  set held {}
  set index 0
  set total 0
  foreach site $sites {
    set prefix [format "spare_c%02d" $index]
    lassign $site centre_x centre_y
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]

    # two rows of cells around the centre; legalizing moves them apart
    set x [expr { $centre_x - 4 * $dbu }]
    set y $centre_y
    set placed 0
    foreach {kind master_name copies} $::spare_kinds {
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 1023 "spares: no master $master_name"
      }
      for { set copy 1 } { $copy <= $copies } { incr copy } {
        set name ${prefix}_${kind}_$copy
        set inst [odb::dbInst_create $block $master $name]
        if { $placed == 10 } {
          set x [expr { $centre_x - 4 * $dbu }]
          set y [expr { $centre_y + $row_height }]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts $report [format "%s %s %s %.3f %.3f %d" $name $kind $master_name \
          [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $index]
        set x [expr { $x + [$master getWidth] }]
        incr placed

        set tie_net [expr { $kind in $::spare_high_kinds ? $high_net : $low_net }]
        foreach mterm [$master getMTerms] {
          set signal [$mterm getSigType]
          if { $signal == "POWER" || $signal == "GROUND" } {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          if { $kind == "tiehi" && [$mterm getIoType] == "OUTPUT" } {
            $iterm connect $high_net
          } elseif { $kind == "tielo" && [$mterm getIoType] == "OUTPUT" } {
            $iterm connect $low_net
          } elseif { $kind == "flop" && [$mterm getName] == "CLK" } {
            $iterm connect $clock_net
          } elseif { [$mterm getIoType] == "INPUT" } {
            $iterm connect $tie_net
          }
        }
        if { $kind != "flop" } {
          lappend held $inst
        }
        incr total
      }
    }
    lappend held $low_net $high_net
    incr index
  }
  close $report

  # supplies first: global_connect skips a dont_touch instance
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }
  utl::info FLW 1024 "spares: $total cells in [llength $sites] clusters"
}
