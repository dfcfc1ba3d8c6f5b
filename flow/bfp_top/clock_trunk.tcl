# Core and fabric clock trunks, placed ahead of the tree builder

proc bfp_trunk_buffer { name master_name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 950 "trunk: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] \
    [expr { round($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  return $net
}

proc bfp_term_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master BUFx12_ASAP7_75t_L
set trunk_step [expr { 80 * $dbu }]
set line_stages 16

# Sinks of the PLL output
set pll [$block findInst u_pll]
set root_term [$pll findITerm clk_out]
set root_net [$root_term getNet]
set lane_pins {}
set gates {}
set registers {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { $master == "bfp_lane" } {
    lappend lane_pins $iterm
  } elseif { [string match ICG* $master] } {
    lappend gates $inst
  } elseif { [$inst getName] == "core_clk_out_buffer" } {
    continue
  } elseif { [[$inst getMaster] isSequential] } {
    lappend registers $iterm
  } else {
    utl::error FLW 951 "trunk: unexpected sink [$inst getName]/[[$iterm getMTerm] getName] on the core clock"
  }
}
if { [llength $lane_pins] != 4 || [llength $registers] == 0 } {
  utl::error FLW 952 "trunk: [llength $lane_pins] lane clock pins and [llength $registers] registers on the core clock"
}

# Trunk up the spine centre to the mid-channel tap
lassign [bfp_term_centre $root_term] root_x root_y
set south_top 0
set north_bottom 0
foreach iterm $lane_pins {
  set box [[$iterm getInst] getBBox]
  if { [[$iterm getInst] getName] in {u_lane_sw u_lane_se} } {
    set south_top [expr { max($south_top, [$box yMax]) }]
  } else {
    set north_bottom [expr { $north_bottom == 0 ? [$box yMin] : min($north_bottom, [$box yMin]) }]
  }
}
set tap_y [expr { ($south_top + $north_bottom) / 2 }]
set stages [expr { max(1, int(ceil(double($tap_y - $root_y) / $trunk_step))) }]
set net $root_net
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set y [expr { $root_y + ($tap_y - $root_y) * $stage / $stages }]
  set net [bfp_trunk_buffer bfp_trunk_$stage $trunk_master $root_x $y $net]
}
set tap_net $net

# Lane branches: one buffer at each row's pin height drives both pins of the row
foreach row {south north} lanes {{u_lane_sw u_lane_se} {u_lane_nw u_lane_ne}} {
  set row_y 0
  foreach iterm $lane_pins {
    if { [[$iterm getInst] getName] in $lanes } {
      set row_y [expr { $row_y + [lindex [bfp_term_centre $iterm] 1] / 2 }]
    }
  }
  set row_net [bfp_trunk_buffer bfp_trunk_$row $trunk_master $root_x $row_y $tap_net]
  foreach iterm $lane_pins {
    if { [[$iterm getInst] getName] in $lanes } {
      $iterm disconnect
      $iterm connect $row_net
    }
  }
}

# Delay line from the tap, in a column beside the trunk
set line_nets [list $tap_net]
set net $tap_net
for { set stage 1 } { $stage <= $line_stages } { incr stage } {
  set y [expr { $tap_y + ($stage - $line_stages / 2) * $dbu }]
  set net [bfp_trunk_buffer bfp_line_$stage $trunk_master [expr { $root_x + 3 * $dbu }] $y $net]
  lappend line_nets $net
}

# Ungated root, first taken from the middle of the line
set top_net [bfp_trunk_buffer bfp_trunk_top $trunk_master [expr { $root_x - 3 * $dbu }] $tap_y \
               [lindex $line_nets [expr { $line_stages / 2 }]]]
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $top_net
}

# Clock gates beside their registers, each on a branch from the line
set gated_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    utl::error FLW 953 "trunk: clock gate [$gate getName] drives nothing"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count > 0 } {
    $gate setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set branch_net [bfp_trunk_buffer bfp_gate_$name $trunk_master [expr { $root_x + 6 * $dbu }] $tap_y \
                    [lindex $line_nets [expr { $line_stages / 2 - 2 }]]]
  set clock_term [$gate findITerm CLK]
  $clock_term disconnect
  $clock_term connect $branch_net
  # the builder finds no net by a name with escaped brackets
  $gated_net rename bfp_gated_$name
  lappend gated_nets [$gated_net getName]
}

# Fabric clock. Station 2 sits by the south pins, since its output budget cannot take the
# spine's length, so its root ends a trunk down the spine. Station 1 takes a short delay line at
# the north pin, which post_cts.tcl sets so that station 1 is clocked before the fabric mean and
# station 2 after it, inside the port-register window: the bus inputs' hold then costs little,
# and the long station 1 to station 2 wire gets the skew as setup time.
set fab_net [[$block findBTerm fab_clk] getNet]
set north_registers {}
set south_registers {}
set other_registers {}
foreach iterm [$fab_net getITerms] {
  set name [[$iterm getInst] getName]
  if { [string match u_station_south.* $name] } {
    lappend south_registers $iterm
  } elseif { [string match u_station_north.* $name] } {
    lappend north_registers $iterm
  } else {
    lappend other_registers $iterm
  }
}
if { [llength $north_registers] == 0 || [llength $south_registers] == 0 || [llength $other_registers] == 0 } {
  utl::error FLW 956 "trunk: fabric clock sinks [llength $north_registers] in station 1,\
    [llength $south_registers] in station 2, [llength $other_registers] others"
}
set pin_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set fab_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set fab_y [expr { [$pin_box yMin] - 3 * $dbu }]
set fab_root_net [bfp_trunk_buffer bfp_fab_line_0 $trunk_master $fab_x $fab_y $fab_net]

proc bfp_register_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

lassign [bfp_register_centre $south_registers] south_x south_y
set fab_stages [expr { max(1, int(ceil(double($fab_y - $south_y) / $trunk_step))) }]
set net $fab_root_net
for { set stage 1 } { $stage <= $fab_stages } { incr stage } {
  set y [expr { $fab_y - ($fab_y - $south_y) * $stage / $fab_stages }]
  set x [expr { $fab_x + ($south_x - $fab_x) * $stage / $fab_stages }]
  set net [bfp_trunk_buffer bfp_fab_trunk_$stage $trunk_master $x $y $net]
}
foreach iterm $south_registers {
  $iterm disconnect
  $iterm connect $net
}
set fab_south_net $net

set fab_line_stages 8
set net $fab_root_net
set fab_line_nets [list $net]
for { set stage 1 } { $stage <= $fab_line_stages } { incr stage } {
  set net [bfp_trunk_buffer bfp_fab_line_$stage $trunk_master [expr { $fab_x + 3 * $dbu }] \
             [expr { $fab_y - $stage * $dbu }] $net]
  lappend fab_line_nets $net
}
lassign [bfp_register_centre $north_registers] north_x north_y
set fab_north_net [bfp_trunk_buffer bfp_fab_north $trunk_master $north_x $north_y \
                     [lindex $fab_line_nets 2]]
foreach iterm $north_registers {
  $iterm disconnect
  $iterm connect $fab_north_net
}

# The fabric reset synchronizer goes on a root of its own, which post_cts.tcl sets at the
# fabric mean. The bus budgets count from the register nearest the mean, which is then one of
# these rather than the edge of a station.
lassign [bfp_register_centre $other_registers] other_x other_y
set fab_mean_net [bfp_trunk_buffer bfp_fab_mean $trunk_master $other_x $other_y \
                    [lindex $fab_line_nets 2]]
foreach iterm $other_registers {
  $iterm disconnect
  $iterm connect $fab_mean_net
}

# The builder takes the ungated root, the gated nets, the stations' roots and the reference
# clock. Without the list it would buffer the trunks again, and it balances gated branches
# against ungated ones only coarsely, so post_cts.tcl sets each group's tap on the line.
set clock_nets [list [$top_net getName] {*}$gated_nets [$fab_north_net getName] [$fab_south_net getName] \
                  [$fab_mean_net getName]]
set ref_net [[$block findBTerm ref_clk] getNet]
if { $ref_net == "NULL" } {
  utl::error FLW 954 "trunk: no net on ref_clk"
}
lappend clock_nets [$ref_net getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
utl::info FLW 955 [format "trunk: %d stages to the tap at %.1f um, %d-stage delay line, %d registers on the ungated root, %d clock gates" \
  $stages [expr { double($tap_y) / $dbu }] $line_stages [llength $registers] [llength $gates]]
