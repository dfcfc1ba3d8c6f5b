# SRAM clock gates
#
# Each SRAM is clocked through a clock gate of its own (u_ram_gate in the bank unit), which the
# tree builder takes as a sink like a flop. The gate drives the SRAM's 25 fF clock pin, the load
# of about fifty flop clock pins: an ICGx1 gives about 360 ps of edge into it at SS, over the
# 320 ps limit, so the gate goes to the x4 drive (about 110 ps) before placement, since the
# repair tools leave clock gates alone.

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

# Instance that drives a net, or NULL
proc bfp_net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      return [$term getInst]
    }
  }
  return "NULL"
}

# The clock gate above an SRAM clock pin, through any buffers that the tree builder put between
# them; an SRAM on the ungated tree would draw its full clock power in every cycle, so it stops
# the flow.
proc bfp_sram_clock_gate { pin } {
  set name [[$pin getInst] getName]
  set net [$pin getNet]
  set buffers {}
  while { 1 } {
    if { $net == "NULL" } {
      utl::error FLW 920 "SRAM $name has no clock net"
    }
    set driver [bfp_net_driver $net]
    if { $driver == "NULL" && [llength [$net getBTerms]] > 0 } {
      utl::error FLW 927 "SRAM $name is clocked from a port, not from a clock gate of its own"
    }
    if { $driver == "NULL" } {
      utl::error FLW 923 "SRAM $name clock pin is not on a driven net"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [list $driver $buffers]
    }
    if { ![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master] } {
      utl::error FLW 927 "SRAM $name is clocked from $master [$driver getName], not from a clock gate of its own"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc bfp_size_sram_clock_gates {} {
  set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set count 0
  foreach pin [bfp_sram_clock_pins] {
    lassign [bfp_sram_clock_gate $pin] gate buffers
    set net [$pin getNet]
    if { [llength $buffers] > 0 || [llength [$net getITerms]] != 2 } {
      utl::error FLW 924 "SRAM [[$pin getInst] getName] shares its clock gate's output with other pins"
    }
    $gate swapMaster $master
    incr count
  }
  utl::info FLW 921 "$count SRAM clock gates at [$master getName]"
}

# After the tree: each SRAM still below its own gate, with the gate's distance from the pin
proc bfp_check_sram_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/4_sram_clocks.txt w]
  puts $report "sram gate master buffers distance_um"
  set count 0
  foreach pin [bfp_sram_clock_pins] {
    lassign [bfp_sram_clock_gate $pin] gate buffers
    set pin_box [$pin getBBox]
    set gate_box [[$gate findITerm GCLK] getBBox]
    set distance [expr { abs([$pin_box xCenter] - [$gate_box xCenter]) + abs([$pin_box yCenter] - [$gate_box yCenter]) }]
    puts $report [format "%s %s %s %d %.2f" [[$pin getInst] getName] [$gate getName] \
      [[$gate getMaster] getName] [llength $buffers] [expr { $distance / double($dbu) }]]
    incr count
  }
  close $report
  utl::info FLW 922 "$count SRAM clock pins below clock gates of their own"
}
