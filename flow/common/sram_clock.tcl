# SRAM clock pins on the register tree
#
# The tree builder puts macros on a tree of their own, which clocked the SRAMs well ahead of the
# flops beside them. We take their clock pins off before the tree and afterwards give each SRAM a
# clock buffer of its own, at the SRAM's pin, driven from the net that drives the leaf of the
# ungated tree with the pin nearest to the SRAM: a sibling of that leaf, at the same depth.
# An SRAM clock pin is 25 fF, fifty flop clock pins; hung straight on a leaf, two SRAMs on one
# leaf gave 90 ps of slew at the leaf's flops (SS, estimated at the clock tree), and a leaf
# 56.6 um away gave 80 ps (TT, sign-off).

proc bfp_sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match fakeram_* [[$inst getMaster] getName]] } {
      continue
    }
    lappend pins [$inst findITerm clk]
  }
  return $pins
}

proc bfp_detach_sram_clocks {} {
  set ::bfp_sram_clock_roots {}
  foreach pin [bfp_sram_clock_pins] {
    set net [$pin getNet]
    if { $net == "NULL" } {
      utl::error FLW 920 "SRAM [[$pin getInst] getName] has no clock net"
    }
    dict set ::bfp_sram_clock_roots [[$pin getInst] getName] [$net getName]
    $pin disconnect
  }
  utl::info FLW 921 "took [dict size $::bfp_sram_clock_roots] SRAM clock pins off the tree"
}

# Nets below the root through clock buffers only, which drive at least one flop
proc bfp_tree_leaves { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } {
        continue
      }
      set master [[$term getInst] getMaster]
      if { [$master isSequential] } {
        incr flops
      } elseif { [string match BUFx* [$master getName]] } {
        foreach out [[$term getInst] getITerms] {
          if { [$out getIoType] == "OUTPUT" && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if { $flops > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Shortest Manhattan distance from a point to a pin of the net, its driver or a sink: the SRAM
# clock pin joins the leaf's route there, so this is the wire the SRAM adds to the leaf.
proc bfp_net_distance { net x y } {
  set best -1
  foreach term [$net getITerms] {
    set box [$term getBBox]
    set tx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set ty [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { abs($tx - $x) + abs($ty - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Instance that drives a net, or NULL
proc bfp_net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      return [$term getInst]
    }
  }
  return "NULL"
}

proc bfp_attach_sram_clocks {} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/4_sram_clocks.txt w]
  puts $report "sram net distance_um how"
  dict for {name root_name} $::bfp_sram_clock_roots {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set root [$block findNet $root_name]
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best $root
    set best_distance -1
    foreach leaf [bfp_tree_leaves $root] {
      set distance [bfp_net_distance $leaf $x $y]
      if { $distance < 0 } {
        continue
      }
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set driver [bfp_net_driver $best]
    if { $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
      # A buffer of the leaf driver's size on the leaf driver's input net, at the SRAM's pin.
      # The edit goes straight to the database: made through the timer's make_net and
      # connect_pin, the buffer output and the SRAM pin were left unconnected in the database.
      set parent [[$driver findITerm A] getNet]
      set buffer_name [string map {[ _ ] _ \\ {} . _} "${name}_clk_buffer"]
      set master [$driver getMaster]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set out [odb::dbNet_create $block "${buffer_name}_out"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $out
      $pin connect $out
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      puts $report "$name [$parent getName] [expr { $best_distance / double($dbu) }] own_buffer"
    } else {
      # no buffer drives the nearest leaf (the root itself): the pin goes on that net
      $pin connect $best
      puts $report "$name [$best getName] [expr { $best_distance / double($dbu) }] leaf"
    }
  }
  close $report
  global_connect

  # every SRAM clock pin on a driven net
  foreach pin [bfp_sram_clock_pins] {
    set net [$pin getNet]
    set driven 0
    if { $net != "NULL" } {
      foreach term [$net getITerms] {
        if { [$term getIoType] == "OUTPUT" } {
          set driven 1
        }
      }
    }
    if { !$driven } {
      utl::error FLW 923 "SRAM [[$pin getInst] getName] clock pin is not on a driven net"
    }
  }
  utl::info FLW 922 "hung [dict size $::bfp_sram_clock_roots] SRAM clock pins on the register tree"
}
