# Slew ECO on the routed top: buffers on long wires, then incremental routing. It writes
# 6_1_fill.odb, which the final stage reads.
#
# It runs in rounds (BFP_WIRE_ECO_ROUND, 1 by default). Round 1 starts from the routed database;
# each later round reads the one before's 6_1_fill.odb, extracts it afresh and repairs only what
# routing left over the limit. The routing of round 1 moves nets that it did not buffer: on
# release 1.1's first build, place12462/A read 331.6 ps at SS in sign-off (320 allowed) after
# that routing, with no pin over the limit before it. A later round that finds no pin over the
# limit, or whose repair changes no cell, leaves 6_1_fill.odb as it is; the last round
# (BFP_WIRE_ECO_LAST_ROUND) warns if it still changes cells.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_round [expr { [info exists ::env(BFP_WIRE_ECO_ROUND)] ? $::env(BFP_WIRE_ECO_ROUND) : 1 }]
set eco_last_round [expr { [info exists ::env(BFP_WIRE_ECO_LAST_ROUND)] ? $::env(BFP_WIRE_ECO_LAST_ROUND) : 4 }]
if { $eco_round == 1 } {
  load_design 5_route.odb 5_route.sdc
} else {
  load_design 6_1_fill.odb 6_1_fill.sdc
}
set eco_start [clock seconds]
puts "wire eco: round $eco_round"

if { $eco_round == 1 } {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
  # Supply vias off the west pins, ahead of any routing here
  source $::env(BFP_ROOT)/flow/bfp_top/supply_vias.tcl
}

# Extraction in a session of its own, on a copy (OpenRCX rewrites the wires it extracts)
set eco_odb $::env(RESULTS_DIR)/5_wire_eco_in.odb
set eco_spef $::env(RESULTS_DIR)/5_wire_eco.spef
file delete -force $eco_spef
write_db $eco_odb
set ::env(BFP_EXTRACT_ODB) $eco_odb
set ::env(BFP_EXTRACT_SPEF) $eco_spef
if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                $::env(COMMON_FLOW_DIR)/extract_spef.tcl >@ stdout 2>@ stderr } message] } {
  utl::error FLW 980 "wire eco: extraction session failed: $message"
}
if { ![file exists $eco_spef] || [file size $eco_spef] == 0 } {
  utl::error FLW 981 "wire eco: extraction wrote no SPEF"
}
file delete -force $eco_odb

# Parasitics per corner around the constraints, as in flow/common/eco.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

# The cells' own limit is 320 ps at SS, and the lanes' input pins carry none, so a long top
# wire into a lane reached 593 ps there (scan_in[0] of the NE lane copy, build 3) and the lane's
# view read its first stage at a clamped slew. Every pin is held to 280 ps in round 1, which
# leaves room for the difference between this extraction and sign-off's. Later rounds repair only
# pins over 300 ps: each round's routing moves other nets a little (round 3 of the verification
# build found place12402/A at 286.9 ps after round 2), and this extraction read 342.0 ps where
# sign-off read 331.6 ps on the same kind of net, so 300 ps still keeps sign-off's 320 ps.
set slew_limit [expr { $eco_round == 1 ? 280.0 : 300.0 }]
proc wire_eco_over { limit } {
  sta::delays_invalid
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $limit } {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}
set over_before [wire_eco_over $slew_limit]
foreach entry $over_before {
  puts [format "wire eco: before, %s %.1f ps" {*}$entry]
}
puts "wire eco: [llength $over_before] input pins over $slew_limit ps before"
if { $eco_round > 1 && [llength $over_before] == 0 } {
  puts "wire eco: round $eco_round: no input pins over $slew_limit ps, 6_1_fill.odb stands"
  exit
}

# Buffering on the placed design, with the routing kept
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set_max_transition $slew_limit [current_design]
# The session starts without the flow's list of cells not to use. Build 4's ECO ran so and
# made 21 of its 26 new buffers hold cells (HB1xp67); one of them, 148 ps on a 12.8 fF wire
# into the NE lane, failed flat timing by 32.5 ps.
set_dont_use $::env(DONT_USE_CELLS)
repair_design

# repair_design sizes on pin loads here, since the session has no estimated parasitics, so a net
# whose wire alone takes a pin over the limit stays over if its driver has no larger size. On
# release 1.4's first build a BUFx16f repair buffer drove the select pins of 64 multiplexers
# over 37 um of low metal: 12 ps at its output, 328.8 ps at the far pins at FF in sign-off (320
# allowed), in every round. Such a net gets a second buffer, at the mean place of the farther
# half of its loads, which takes that half over. The lanes' pins are left alone: those over the
# bound are the scan_mode inputs, which the constraints hold constant.
proc wire_eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc wire_eco_split_nets { limit round } {
  sta::delays_invalid
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew == "" || $slew <= $limit } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    set on_block 0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || $iterm eq "" } {
        continue
      }
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set on_block 1
      }
      if { [get_property $pin direction] eq "output" } {
        set driver $iterm
      } elseif { [get_property $pin direction] eq "input" } {
        lappend loads [list $pin $iterm]
      }
    }
    if { $on_block || $driver eq "" || [llength $loads] < 4 } {
      puts "wire eco: $name stays as it is ([llength $loads] loads, lane pin $on_block)"
      continue
    }
    lassign [wire_eco_center [$driver getInst]] dx dy
    set ranked {}
    foreach load $loads {
      lassign [wire_eco_center [[lindex $load 1] getInst]] x y
      lappend ranked [list [lindex $load 0] [expr { abs($x - $dx) + abs($y - $dy) }] $x $y]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set far [lrange $ranked 0 [expr { [llength $ranked] / 2 - 1 }]]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach entry $far {
      lappend pins [lindex $entry 0]
      set sx [expr { $sx + [lindex $entry 2] }]
      set sy [expr { $sy + [lindex $entry 3] }]
    }
    set x [ord::dbu_to_microns [expr { round($sx / [llength $far]) }]]
    set y [ord::dbu_to_microns [expr { round($sy / [llength $far]) }]]
    set buffer "wire_eco_split_${round}_$count"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name "${buffer}_net"
    puts [format "wire eco: %s: %d of %d loads onto %s at (%.2f, %.2f)" $name [llength $far] [llength $loads] $buffer $x $y]
    incr count
  }
  return $count
}
puts "wire eco: [wire_eco_split_nets $slew_limit $eco_round] nets split"

# Only new and resized cells move in legalisation
set changed {}
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst isPlaced] } {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
puts "wire eco: [llength $changed] cells added or resized"
# A later round routes only if its repair changed a cell. Pins on nets that the constraints hold
# constant, such as the lanes' scan_mode inputs (set_case_analysis in both modes), stay over the
# bound whatever the round does: repair_design leaves such nets alone, and sign-off does not judge
# their slew.
if { $eco_round > 1 } {
  if { [llength $changed] == 0 } {
    puts "wire eco: round $eco_round: no input pins over $slew_limit ps that repair_design changes, 6_1_fill.odb stands"
    exit
  }
  if { $eco_round >= $eco_last_round } {
    utl::warn FLW 987 "wire eco: round $eco_round, the last, changes [llength $changed] cells, and no round reads its result: sign-off's electrical group judges it"
  }
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
# check_placement stops the session itself on a violation
check_placement -verbose

# New routes for every net on a changed cell and on the cells beside it. The detailed router
# finds pin access again with the old wires in place, and stopped with DRT-1231 on a pin next
# to a new buffer whose neighbours' wires were kept.
proc wire_eco_signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      lappend nets $net
    }
  }
  return $nets
}
set reach [ord::microns_to_dbu 2.0]
set windows {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend windows [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
                     [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
}
set nets [dict create]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      foreach net [wire_eco_signal_nets $inst] {
        dict set nets [$net getName] $net
      }
      incr neighbours
      break
    }
  }
}
proc wire_eco_unroute { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $nets {
  wire_eco_unroute $net
}
puts "wire eco: [dict size $nets] nets on $neighbours changed or neighbouring cells to route again"
global_route -end_incremental

# Scan enable nets are routed again from their guides as well, in round 1. On the routed top the
# detailed router found no access point at the SE pin of a scan flop that no edit touched, once
# before routing and once in its fourth iteration, 40 minutes in, and each time a net whose own
# old wire was taken off routed clean. Later rounds leave them to the retries below.
set scan_enable_nets 0
foreach net [$block getNets] {
  if { [$net getWire] == "NULL" || $eco_round > 1 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SE" } {
      odb::dbWire_destroy [$net getWire]
      incr scan_enable_nets
      break
    }
  }
}
puts "wire eco: $scan_enable_nets scan enable nets to route again"

write_db $::env(RESULTS_DIR)/5_4_wire_eco.odb

# Detailed routing in sessions of their own. The router finds pin access again with every old
# wire in place: on the routed top it stopped with DRT-1231 at a pin that no edit here touched
# (a scan enable pin of the north station), and a second detailed_route in the same session
# ended the process. A pin without an access point has its net's wire taken off, and routing
# starts again from the saved database, up to five times.
set route_log $::env(LOG_DIR)/5_4_wire_eco_route.log
set unroute {}
for { set attempt 1 } { 1 } { incr attempt } {
  set ::env(BFP_ECO_UNROUTE) $unroute
  set failed [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                        $::env(BFP_ROOT)/flow/bfp_top/wire_eco_route.tcl > $route_log 2>@1 } message]
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  puts $text
  if { !$failed } {
    break
  }
  if { $attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name] } {
    utl::error FLW 985 "wire eco: detailed routing stopped in attempt $attempt ($route_log)"
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 985 "wire eco: no net at $pin_name ($route_log)"
  }
  lappend unroute [[$iterm getNet] getName]
  puts "wire eco: attempt $attempt, $pin_name has no access point, nets routed again: $unroute"
}
if { ![file exists $::env(RESULTS_DIR)/6_1_fill.odb] } {
  utl::error FLW 984 "wire eco: the routing session wrote no database"
}
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "wire eco: done in [expr { [clock seconds] - $eco_start }] s"
