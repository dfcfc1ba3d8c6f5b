# Scan flop swap and placement-ordered chain stitching on the odb database

# The output of the buffer that buffer_ports put behind the port. A scan input that the RTL
# leaves unread has no net and no buffer before stitching: it gets a port buffer here, as
# every other input has one.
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
  if { [llength $loads] == 0 } {
    return [scan_input_port_buffer $bterm $net]
  }
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A buffer behind an unread scan input, placed at the port like the output's in
# scan_port_buffer; returns the net that it drives.
proc scan_input_port_buffer { bterm net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 906 "scan: no buffer cell $::env(SCAN_PORT_BUFFER)"
  }
  set name [string map {[ _ ] _} "[$bterm getName]_port_buffer"]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 907 "scan: [$bterm getName] gets port buffer $name"
  return $out
}

# Rising-edge flops become SDFH and falling-edge flops SDFL, of the same drive and threshold.
proc scan_swap_flops { scan_enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $scan_enable_port]
  set swapped [dict create SDFH 0 SDFL 0]

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match SDF* $master_name] || [string match ICG* $master_name] } {
      continue
    }
    if { ![regexp {^(DFF|DHL|DLL)} $master_name] } {
      continue
    }
    if { ![regexp {^DFF(H|L)QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix] } {
      utl::error FLW 902 "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if { $scan_master == "NULL" } {
      utl::error FLW 903 "scan: no master SDF${edge}x${drive}_$suffix"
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
    dict incr swapped SDF$edge
  }
  utl::info FLW 904 "scan: [dict get $swapped SDFH] flops swapped to SDFH, [dict get $swapped SDFL] to SDFL"
  return $swapped
}

# Clock root of a flop, seen through buffers, inverters and clock gates: the input port, or
# INSTANCE/PIN of the macro output that drives the clock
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
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set master_name [$master getName]
    if { [$master isBlock] } {
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    } elseif { [string match ICG* $master_name] } {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|CKINV|INV)} $master_name] } {
      set net [[$driver_inst findITerm A] getNet]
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
  scan_port_buffer $bterm $net
}

# A buffer between the chain's last flop and its scan_out port, placed at the port; the port
# buffers went in before the chains were stitched, so this port has none. Detailed placement
# legalizes it and the supply script connects its power pins.
proc scan_port_buffer { bterm net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 906 "scan: no buffer cell $::env(SCAN_PORT_BUFFER)"
  }
  set name [string map {[ _ ] _} "[$bterm getName]_port_buffer"]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $bterm connect $out

  # At the port, moved inside the core
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 907 "scan: [$bterm getName] gets port buffer $name"
}

# Placement order of a list of flops: horizontal bands, one a chain, each walked as a snake
# of strips that starts and ends at the east edge. Returns one list of instances a chain.
proc scan_chain_orders { flops chains strip_um } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -decreasing -index 2 $located]
  set per_chain [expr { int(ceil(double([llength $located]) / $chains)) }]

  set orders {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set members [lrange $located [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    set band_top [lindex $members 0 2]
    set band_bottom [lindex $members end 2]
    set strips [expr { 2 * max(1, int(ceil(($band_top - $band_bottom) / double($strip_um * $dbu) / 2.0))) }]
    set strip_height [expr { max(1.0, ($band_top - $band_bottom + 1.0) / $strips) }]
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
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
    }
    lappend orders $order
  }
  return $orders
}

# Stitches one chain from scan_in[chain] to scan_out[chain] through the given instances
proc scan_stitch_chain { chain order sync_pattern } {
  # No chain may end on a synchronizer's first stage
  if { [llength $order] > 1 && [string match $sync_pattern [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  if { [string match $sync_pattern [[lindex $order end] getName]] } {
    utl::error FLW 908 "scan: chain $chain ends on [[lindex $order end] getName]"
  }

  set previous_net [scan_port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [scan_output_net $inst]
  }
  scan_connect_output_port "scan_out\[$chain\]" $previous_net
  utl::info FLW 907 "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  return $order
}

# Chains FIRST to FIRST + COUNT - 1 through the flops of one clock domain. Returns the length
# of each chain.
proc scan_stitch_domain { first count flops limit strip_um sync_pattern } {
  if { [llength $flops] == 0 } {
    utl::error FLW 905 "scan: no scan flops to stitch into chain $first"
  }
  if { [llength $flops] > $count * $limit } {
    utl::error FLW 906 "scan: [llength $flops] flops exceed $count chains of $limit"
  }

  # Falling-edge flops lead their chain, so each keeps its own bit through a shift cycle.
  set falling {}
  set rising {}
  foreach inst $flops {
    if { [string match SDFL* [[$inst getMaster] getName]] } {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  if { [llength $falling] > 0 && $count != 1 } {
    utl::error FLW 909 "scan: [llength $falling] falling-edge flops in a domain of $count chains"
  }
  set orders [scan_chain_orders $rising $count $strip_um]
  if { [llength $falling] > 0 } {
    set orders [list [concat [lindex [scan_chain_orders $falling 1 $strip_um] 0] [lindex $orders 0]]]
  }

  set lengths {}
  for { set index 0 } { $index < $count } { incr index } {
    set order [scan_stitch_chain [expr { $first + $index }] [lindex $orders $index] $sync_pattern]
    lappend lengths [llength $order]
  }
  return $lengths
}

# Every scan flop of a one-domain block in chains 0 to CHAINS - 1
proc scan_stitch_chains { chains limit strip_um sync_pattern } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return [scan_stitch_domain 0 $chains $flops $limit $strip_um $sync_pattern]
}
