# Metal-only ECO: each gate that scripts/eco_map.py found goes onto free spare cells of one
# cluster near its register, and only the nets it touches are routed again. No cell is added,
# moved or resized.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(COMMON_FLOW_DIR)/spares.tcl
set max_distance [expr { [info exists ::env(ECO_MAX_DISTANCE_UM)] ? $::env(ECO_MAX_DISTANCE_UM) : 80.0 }]

proc eco_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net_of { leaf } {
  set block [ord::get_db_block]
  if { [regexp {^(.*)/([^/]+)$} $leaf -> inst_name pin] } {
    set inst [$block findInst [eco_name $inst_name]]
    if { $inst == "NULL" } {
      utl::error FLW 1001 "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 1001 "eco: no pin $pin on $inst_name"
    }
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $leaf]
    if { $bterm == "NULL" } {
      utl::error FLW 1001 "eco: no port $leaf"
    }
    set net [$bterm getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 1002 "eco: $leaf drives no net"
  }
  return $net
}

# Nets that carry a signal or its inverse through the buffers and inverters after its driver,
# as a list of {net inverted}
proc eco_copies { net } {
  set copies [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  for { set index 0 } { $index < [llength $copies] } { incr index } {
    lassign [lindex $copies $index] current inverted
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { ![regexp {^(BUF|HB|INV)} $master] || [string match spare_* [[$iterm getInst] getName]] } {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output == "NULL" || [dict exists $seen [$output getName]] } {
        continue
      }
      dict set seen [$output getName] 1
      lappend copies [list $output [expr { [string match INV* $master] ? !$inverted : $inverted }]]
    }
  }
  return $copies
}

proc eco_driver_centre { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [spare_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

# The copy of a leaf in one polarity whose driver is nearest a point, or NULL
proc eco_nearest_copy { copies inverted point } {
  set best "NULL"
  set best_distance -1
  foreach copy $copies {
    lassign $copy net copy_inverted
    if { $copy_inverted != $inverted } {
      continue
    }
    set distance [spare_distance $point [eco_driver_centre $net]]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A spare is free while every input but its clock is on its own cluster's tie nets, so a spare
# that an earlier ECO used is never taken again.
proc eco_free { inst cluster } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "CLK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![regexp "^spare_c${cluster}_(low|high)$" [$net getName]] } {
      return 0
    }
  }
  return 1
}

# free spares by cluster and kind, and each cluster's centre
set ::free [dict create]
set cluster_points [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] } {
    continue
  }
  dict lappend cluster_points $cluster [spare_centre $inst]
  if { [regexp {^inv[12]$} $kind] } {
    set kind inv
  }
  if { [eco_free $inst $cluster] } {
    set insts [expr { [dict exists $::free $cluster $kind] ? [dict get $::free $cluster $kind] : {} }]
    dict set ::free $cluster $kind [lappend insts $inst]
  }
}
set cluster_centres [dict create]
dict for {cluster points} $cluster_points {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  dict set cluster_centres $cluster [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

proc eco_free_count { cluster kind } {
  if { ![dict exists $::free $cluster $kind] } {
    return 0
  }
  return [llength [dict get $::free $cluster $kind]]
}

proc eco_take { cluster kind } {
  set insts [dict get $::free $cluster $kind]
  dict set ::free $cluster $kind [lrange $insts 1 end]
  set inst [lindex $insts 0]
  $inst setDoNotTouch 0
  return $inst
}

# Moves a pin onto a net; every net that gains or loses a pin is routed again
set ::touched [dict create]
proc eco_connect { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set ::new_nets 0
proc eco_new_net {} {
  set net [odb::dbNet_create [ord::get_db_block] eco_net_$::new_nets]
  incr ::new_nets
  return $net
}

# Ways to build each gate from spares, as {cells, whether the leaf enters inverted}. For AND2,
# NAND2 and an inverter give the same function, and so does NOR2 of both inputs inverted.
set ways {
  and2 {{and2} 0 {nand2 inv} 0 {inv nor2} 1}
  or2  {{or2} 0 {nor2 inv} 0 {inv nand2} 1}
}

global_route -start_incremental

set rows {}
set channel [open $::env(ECO_PATCH)]
while { [gets $channel line] >= 0 } {
  if { [string match #* $line] || [string trim $line] == "" } {
    continue
  }
  lappend rows [split $line "\t"]
}
close $channel
if { [llength $rows] == 0 } {
  utl::error FLW 1004 "eco: $::env(ECO_PATCH) holds no change"
}

set report [open $::env(ECO_REPORT) w]
puts $report "register pin gate cells cluster distance_um leaf_net"
set index 0
set farthest 0
foreach row $rows {
  lassign $row register pin gate leaf polarity
  set flop [$block findInst [eco_name $register]]
  if { $flop == "NULL" } {
    utl::error FLW 1005 "eco: no register $register in the routed database"
  }
  set data_term [$flop findITerm $pin]
  set old_net [$data_term getNet]
  if { $old_net == "NULL" } {
    utl::error FLW 1006 "eco: $register/$pin is not connected"
  }
  set flop_centre [spare_centre $flop]
  set leaf_inverted [expr { $polarity == "inverted" }]
  set copies [eco_copies [eco_net_of $leaf]]

  # the cheapest way in any cluster: distance, and 5 um for each cell beyond the first
  set best {}
  set best_cost -1
  dict for {cluster centre} $cluster_centres {
    set distance [expr { [spare_distance $flop_centre $centre] / double($dbu) }]
    foreach {cells inverts_leaf} [dict get $ways $gate] {
      set want [expr { $leaf_inverted ^ $inverts_leaf }]
      set leaf_net [eco_nearest_copy $copies $want $centre]
      set needed $cells
      if { $leaf_net == "NULL" } {
        lappend needed inv
      }
      set counts [dict create]
      foreach kind $needed {
        dict incr counts $kind
      }
      set enough 1
      dict for {kind count} $counts {
        if { [eco_free_count $cluster $kind] < $count } {
          set enough 0
        }
      }
      if { !$enough } {
        continue
      }
      set cost [expr { $distance + 5.0 * ([llength $needed] - 1) }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best [list $cluster $cells $want $distance]
        set best_cost $cost
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 1003 "eco: no cluster has the free spares for $gate at $register"
  }
  lassign $best cluster cells want distance
  puts [format "eco: %s at (%.1f, %.1f) um: %s in cluster %d, %.1f um" $register \
    [expr { [lindex $flop_centre 0] / double($dbu) }] [expr { [lindex $flop_centre 1] / double($dbu) }] \
    [join $cells +] [scan $cluster %d] $distance]
  if { $distance > $max_distance } {
    utl::error FLW 1013 [format "eco: the nearest spares for %s are %.1f um away, more than %.1f um" \
      $register $distance $max_distance]
  }
  set farthest [expr { max($farthest, $distance) }]
  set centre [dict get $cluster_centres $cluster]

  # the leaf in the polarity wanted, through a spare inverter if no copy has it
  set leaf_net [eco_nearest_copy $copies $want $centre]
  set used {}
  if { $leaf_net == "NULL" } {
    set inverter [eco_take $cluster inv]
    lappend used $inverter
    eco_connect [$inverter findITerm A] [eco_nearest_copy $copies [expr { !$want }] $centre]
    set leaf_net [eco_new_net]
    eco_connect [$inverter findITerm Y] $leaf_net
  }

  # old input and leaf through the cells, the last of them into the register
  set new_net [eco_new_net]
  switch -- [join $cells " "] {
    "and2" - "or2" {
      set cell [eco_take $cluster $gate]
      lappend used $cell
      eco_connect [$cell findITerm A] $old_net
      eco_connect [$cell findITerm B] $leaf_net
      eco_connect [$cell findITerm Y] $new_net
    }
    "nand2 inv" - "nor2 inv" {
      set cell [eco_take $cluster [lindex $cells 0]]
      set inverter [eco_take $cluster inv]
      lappend used $cell $inverter
      set middle [eco_new_net]
      eco_connect [$cell findITerm A] $old_net
      eco_connect [$cell findITerm B] $leaf_net
      eco_connect [$cell findITerm Y] $middle
      eco_connect [$inverter findITerm A] $middle
      eco_connect [$inverter findITerm Y] $new_net
    }
    "inv nor2" - "inv nand2" {
      set inverter [eco_take $cluster inv]
      set cell [eco_take $cluster [lindex $cells 1]]
      lappend used $inverter $cell
      set middle [eco_new_net]
      eco_connect [$inverter findITerm A] $old_net
      eco_connect [$inverter findITerm Y] $middle
      eco_connect [$cell findITerm A] $middle
      eco_connect [$cell findITerm B] $leaf_net
      eco_connect [$cell findITerm Y] $new_net
    }
  }
  eco_connect $data_term $new_net
  foreach inst $used {
    $inst setDoNotTouch 1
  }
  puts $report [format "%s %s %s %s %d %.1f %s" $register $pin $gate \
    [join [lmap inst $used { $inst getName }] ","] [scan $cluster %d] $distance [$leaf_net getName]]
  incr index
}

# tie nets stay dont_touch; no clock net may be touched
foreach net [$block getNets] {
  if { [regexp {^spare_c\d+_(low|high)$} [$net getName]] } {
    $net setDoNotTouch 1
  }
}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if { [$net getSigType] == "CLOCK" } {
    utl::error FLW 1014 "eco: the change touches clock net $name"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report [format "gates %d, farthest cluster %.1f um, nets routed again %d: %s" [llength $rows] $farthest \
  [dict size $::touched] [join [lsort [dict keys $::touched]] " "]]
close $report
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_eco_edit.odb
utl::info FLW 1007 [format "eco: %d gates on spares, farthest cluster %.1f um, %d nets to route again" \
  [llength $rows] $farthest [dict size $::touched]]

# Detailed routing in sessions of their own, as in the slew ECO (flow/bfp_top/wire_eco.tcl): a
# pin that the router finds no access point for has its net's wire taken off, up to five times.
set route_log $::env(LOG_DIR)/5_eco_route.log
set unroute {}
for { set attempt 1 } { 1 } { incr attempt } {
  set ::env(BFP_ECO_UNROUTE) $unroute
  set failed [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                        $::env(BFP_ROOT)/flow/bfp_top/eco_route.tcl > $route_log 2>@1 } message]
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  puts $text
  if { !$failed } {
    break
  }
  if { $attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name] } {
    utl::error FLW 1008 "eco: detailed routing stopped in attempt $attempt ($route_log)"
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 1008 "eco: no net at $pin_name ($route_log)"
  }
  lappend unroute [[$iterm getNet] getName]
  puts "eco: attempt $attempt, $pin_name has no access point, nets routed again: $unroute"
}
if { ![file exists $::env(RESULTS_DIR)/6_1_fill.odb] } {
  utl::error FLW 1009 "eco: the routing session wrote no database"
}
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
