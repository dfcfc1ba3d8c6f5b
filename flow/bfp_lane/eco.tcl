# Timing ECO on the routed, filled database, before the final reports
#
# Threshold-voltage swaps only: a cell moves to its twin of another Vt, which keeps footprint and
# pins, so the routing stands. The resizer crashed on this database with SPEF parasitics (signal
# 11 in repair_timing), so the swaps are made here. Cells of the clock network are never swapped,
# since a faster clock buffer moves the tree's skew.
#
# 1. Setup: the data-path cells of every path within 2 ps of failing go to SLVT, unless a swap
#    takes the hold slack through the cell below the hold margin (it is then undone).
# 2. Hold: the data-path cells of every path below the hold margin go one Vt slower (SLVT to LVT,
#    LVT to RVT), where the setup slack through the cell stays above the setup margin.
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
set_propagated_clock [all_clocks]

# The extracted parasitics reach the timer only through a SPEF. OpenRCX rewrites the wires of the
# database it extracts, and a database written after extraction in the same session broke the
# router's rules in thousands of places (lane run 3, runs/bfp_lane_route_3.rst), so the extraction
# runs in a session of its own on a copy of this database.
set eco_odb $::env(RESULTS_DIR)/6_eco_in.odb
set eco_spef $::env(RESULTS_DIR)/6_eco.spef
file delete -force $eco_spef
write_db $eco_odb
set ::env(BFP_EXTRACT_ODB) $eco_odb
set ::env(BFP_EXTRACT_SPEF) $eco_spef
set extract_script [file join [file dirname [file dirname [file normalize [info script]]]] common extract_spef.tcl]
if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                $extract_script >@ stdout 2>@ stderr } message] } {
  utl::error FLW 980 "eco: extraction session failed: $message"
}
if { ![file exists $eco_spef] || [file size $eco_spef] == 0 } {
  utl::error FLW 981 "eco: extraction wrote no SPEF"
}
file delete -force $eco_odb
read_spef $eco_spef

set setup_margin 2.0
set hold_margin 1.0

proc eco_ps { value } {
  return [sta::time_sta_ui $value]
}
proc eco_wns {} {
  return [eco_ps [sta::worst_slack_cmd max]]
}
proc eco_whs {} {
  return [eco_ps [sta::worst_slack_cmd min]]
}

# Instances of the clock network: every driver on the way from a clock source to a register's
# clock pin, clock gates included
proc eco_clock_instances {} {
  set clock_insts [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    while { $net != "" } {
      set driver ""
      foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver $candidate
      }
      if { $driver == "" } {
        break
      }
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if { [dict exists $clock_insts $name] } {
        break
      }
      dict set clock_insts $name 1
      set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
      set ref [get_property $inst ref_name]
      if { [string match ICG* $ref] } {
        set input [get_pins -quiet [get_full_name $inst]/CLK]
      }
      if { $input == "" } {
        break
      }
      set net [get_nets -quiet -of_objects $input]
    }
  }
  return $clock_insts
}
set clock_insts [eco_clock_instances]
puts "eco: [dict size $clock_insts] instances in the clock network are left as they are"

# Data-path instances of a path: the timer lists its pins from the endpoint back, so from the
# capture register (left out) back to the launch register or the input port
proc eco_data_instances { path_end } {
  set insts {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    if { [$pin is_top_level_port] } {
      break
    }
    set inst [$pin instance]
    if { [lsearch -exact $insts $inst] < 0 } {
      lappend insts $inst
    }
    if { [get_property $pin is_register_clock] } {
      break
    }
  }
  return $insts
}

# The data-path instances, by name, of every path within the margin, taken before any swap: a
# swap updates the timing, which frees the paths that find_timing_paths returned (signal 11 on
# the top when they were read after a swap)
proc eco_candidates { min_max margin } {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max [sta::time_ui_sta $margin]] {
    foreach inst [eco_data_instances $path_end] {
      dict set found [get_full_name $inst] $inst
    }
  }
  return $found
}

proc eco_output_slack { inst min_max } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin [expr { $min_max == "max" ? "slack_max" : "slack_min" }]]
    if { $slack != "" && $slack != "INF" } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

proc eco_twin { inst faster } {
  set cell [get_property $inst ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem vt] } {
    return ""
  }
  set order {R L SL}
  set index [lsearch -exact $order $vt]
  set index [expr { $faster ? $index + 1 : $index - 1 }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${stem}[lindex $order $index]] 0]
}

puts "eco: before, setup WNS [format %.2f [eco_wns]] ps, hold WNS [format %.2f [eco_whs]] ps"

# 1. setup
set swaps 0
set undone 0
for { set round 1 } { $round <= 5 } { incr round } {
  set changed 0
  dict for {name inst} [eco_candidates max $setup_margin] {
    if { [dict exists $clock_insts $name] } {
      continue
    }
    set twin [eco_twin $inst 1]
    if { $twin == "" } {
      continue
    }
    set before [get_lib_cells -of_objects $inst]
    set hold_before [eco_output_slack $inst min]
    replace_cell $inst $twin
    set hold_after [eco_output_slack $inst min]
    if { [eco_ps $hold_after] < $hold_margin && $hold_after < $hold_before } {
      replace_cell $inst $before
      incr undone
      continue
    }
    incr changed
  }
  incr swaps $changed
  puts "eco: setup round $round, $changed cells to a faster Vt, setup WNS [format %.2f [eco_wns]] ps, hold WNS [format %.2f [eco_whs]] ps"
  if { $changed == 0 } {
    break
  }
}
puts "eco: $swaps cells to a faster Vt for setup, $undone swaps undone for hold"

# 2. hold
set slowed 0
for { set round 1 } { $round <= 5 } { incr round } {
  set changed 0
  dict for {name inst} [eco_candidates min $hold_margin] {
    if { [dict exists $clock_insts $name] } {
      continue
    }
    set twin [eco_twin $inst 0]
    if { $twin == "" } {
      continue
    }
    if { [eco_ps [eco_output_slack $inst max]] < 3 * $setup_margin + 20.0 } {
      continue
    }
    set before [get_lib_cells -of_objects $inst]
    replace_cell $inst $twin
    if { [eco_ps [eco_output_slack $inst max]] < $setup_margin } {
      replace_cell $inst $before
      continue
    }
    incr changed
  }
  incr slowed $changed
  puts "eco: hold round $round, $changed cells to a slower Vt, setup WNS [format %.2f [eco_wns]] ps, hold WNS [format %.2f [eco_whs]] ps"
  if { $changed == 0 } {
    break
  }
}
puts "eco: $slowed cells to a slower Vt for hold"
puts "eco: after, setup WNS [format %.2f [eco_wns]] ps, hold WNS [format %.2f [eco_whs]] ps"
