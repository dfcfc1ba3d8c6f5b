# Top scan: flops of both edges swapped, chains by clock domain
source $::env(COMMON_FLOW_DIR)/scan.tcl

# The common swap knows only rising-edge flops. The PLL control drives its pins from
# falling-edge flops, which become SDFL.
proc top_swap_flops { scan_enable_port } {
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
      utl::error FLW 921 "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if { $scan_master == "NULL" } {
      utl::error FLW 922 "scan: no master SDF${edge}x${drive}_$suffix"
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
  utl::info FLW 923 "scan: [dict get $swapped SDFH] flops swapped to SDFH, [dict get $swapped SDFL] to SDFL"
  return $swapped
}

# Clock domain of a flop: the input port at the root of its clock, or the PLL output
proc top_scan_domain { inst } {
  set root [scan_clock_root $inst]
  if { $root != "" } {
    return $root
  }
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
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
    set master_name [[$driver_inst getMaster] getName]
    if { [[$driver_inst getMaster] isBlock] } {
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

# Placement order of a list of flops: horizontal bands, one a chain, each walked as a snake
# of strips. Returns one list of instances for each chain.
proc top_chain_orders { flops chains strip_um } {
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
proc top_stitch_chain { chain order sync_pattern } {
  # No chain may end on a synchronizer's first stage
  if { [llength $order] > 1 && [string match $sync_pattern [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }
  if { [string match $sync_pattern [[lindex $order end] getName]] } {
    utl::error FLW 924 "scan: chain $chain ends on [[lindex $order end] getName]"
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
  utl::info FLW 925 "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  return $order
}
