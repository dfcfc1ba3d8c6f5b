# Scan flop swap and placement-ordered chain stitching on the odb database

# The port net itself, or the output of the buffer that buffer_ports put behind it
proc scan_port_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "scan: no port $port"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc scan_swap_flops { scan_enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $scan_enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] || [string match ICG* $master_name] } {
      continue
    }
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
      if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
        utl::error FLW 902 "scan: [$inst getName] is a $master_name, which has no scan twin"
      }
      set scan_master [$db findMaster SDFHx${drive}_$suffix]
      if { $scan_master == "NULL" } {
        utl::error FLW 903 "scan: no master SDFHx${drive}_$suffix"
      }

      # dbInst swapMaster needs identical pins, so the flop is rebuilt under its own name.
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst

      set scan_inst [odb::dbInst_create $block $scan_master $name]
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
      dict for {pin net} $nets {
        if { $net != "NULL" } {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $enable_net
      incr swapped
    }
  }
  utl::info FLW 904 "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Port or clock-gate output that clocks a flop, seen through buffers and clock gates
proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|CKINV|INV)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Output net of a flop, made if the flop had none
proc scan_output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Removes a driver that was left without loads, and anything that only fed it
proc scan_remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    return
  }
  set inputs {}
  if { $driver != "NULL" } {
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead_driver $input
  }
}

proc scan_connect_output_port { port net } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old_net [$bterm getNet]

  # A port buffer already drives the pin: feed the buffer instead.
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        scan_remove_dead_driver $tie_net
        return
      }
    }
    $bterm disconnect
    scan_remove_dead_driver $old_net
  }
  $bterm connect $net
}

# Chains by placement: horizontal bands, one a chain, walked as a snake of strips that
# starts and ends at the east edge, next to the scan pins
proc scan_stitch_chains { chains limit strip_um sync_pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_top [$core yMax]
  set core_bottom [$core yMin]

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if { $count == 0 } {
    utl::error FLW 905 "scan: no scan flops to stitch"
  }
  set per_chain [expr { int(ceil(double($count) / $chains)) }]
  if { $per_chain > $limit } {
    utl::error FLW 906 "scan: $count flops need chains of $per_chain, above $limit"
  }

  set flops [lsort -real -decreasing -index 2 $flops]
  set lengths {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set members [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    set band_top [lindex $members 0 2]
    set band_bottom [lindex $members end 2]
    set strips [expr { 2 * max(1, int(ceil(($band_top - $band_bottom) / double($strip_um * $dbu) / 2.0))) }]
    set strip_height [expr { max(1.0, ($band_top - $band_bottom + 1.0) / $strips) }]

    # Snake through the strips
    set order {}
    for { set strip 0 } { $strip < $strips } { incr strip } {
      set row {}
      foreach flop $members {
        set index [expr { min($strips - 1, int(($band_top - [lindex $flop 2]) / $strip_height)) }]
        if { $index == $strip } {
          lappend row $flop
        }
      }
      if { $strip % 2 == 0 } {
        set row [lsort -real -decreasing -index 1 $row]
      } else {
        set row [lsort -real -increasing -index 1 $row]
      }
      lappend order {*}$row
    }

    # No chain may end on a synchronizer's first stage
    set last [lindex $order end 0]
    if { [string match $sync_pattern [$last getName]] && [llength $order] > 1 } {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    set previous_net [scan_port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous_net
      set previous_net [scan_output_net $inst]
    }
    scan_connect_output_port "scan_out\[$chain\]" $previous_net
    lappend lengths [llength $order]
    utl::info FLW 907 "scan: chain $chain has [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
  }
  return $lengths
}
