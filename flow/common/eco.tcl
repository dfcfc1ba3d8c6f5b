# Timing ECO on a routed, filled database, before the final report, at both levels: the lane's
# final stage sources it through flow/bfp_lane/eco.tcl and the top's through
# flow/bfp_top/final_eco.tcl. Threshold-voltage swaps only: a cell moves to its twin of another Vt,
# which keeps footprint and pins, so the routing stands. Cells of the clock network are never
# swapped.
#
# The caller may set, before sourcing:
#   ::bfp_eco_label         prefix of the log lines (default "eco")
#   ::bfp_eco_setup_margin  setup slack in ps below which a path's cells go to a faster Vt (2.0)
#   ::bfp_eco_hold_margin   hold slack in ps below which a path's cells go to a slower Vt (2.0)
#   ::bfp_eco_setup_guard   setup slack in ps at a cell that a hold swap must leave (the setup
#                           margin by default)
# The forwarded clock's pin buffer (core_clk_out_buffer) is trimmed only where the design has one.

proc bfp_eco_setting { name default } {
  if { [info exists ::$name] } {
    return [set ::$name]
  }
  return $default
}
set eco_label [bfp_eco_setting bfp_eco_label eco]
set setup_margin [bfp_eco_setting bfp_eco_setup_margin 2.0]
set hold_margin [bfp_eco_setting bfp_eco_hold_margin 2.0]
set setup_guard [bfp_eco_setting bfp_eco_setup_guard $setup_margin]
set path_count 1000
set corners $::env(CORNERS)
puts [format "%s: margins setup %.1f ps, hold %.1f ps, setup guard for hold swaps %.1f ps" \
        $eco_label $setup_margin $hold_margin $setup_guard]
set eco_start [clock seconds]

# Extraction in a session of its own, on a copy of this database, since OpenRCX rewrites the
# wires of the database it extracts (runs/bfp_lane_route_3.rst)
set eco_odb $::env(RESULTS_DIR)/6_eco_in.odb
set eco_spef $::env(RESULTS_DIR)/6_eco.spef
file delete -force $eco_spef
write_db $eco_odb
set ::env(BFP_EXTRACT_ODB) $eco_odb
set ::env(BFP_EXTRACT_SPEF) $eco_spef
set extract_script $::env(COMMON_FLOW_DIR)/extract_spef.tcl
if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                $extract_script >@ stdout 2>@ stderr } message] } {
  utl::error FLW 975 "$eco_label: extraction session failed: $message"
}
if { ![file exists $eco_spef] || [file size $eco_spef] == 0 } {
  utl::error FLW 976 "$eco_label: extraction wrote no SPEF"
}
file delete -force $eco_odb

# Parasitics for each corner, then the constraints, then the parasitics again, as sign-off reads
# them. Read once without a corner, the fast corner's nets kept the slow corner's pin loads
# (u_pll/clk_out 7.86 fF against 8.40), and FF hold read -6.00 ps where sign-off read -6.3 ps.
# The port budgets ask for clock arrivals, and after that the timer does not see the SDC's
# set_load until the parasitics are read again.
proc eco_read_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_read_parasitics $eco_spef
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics $eco_spef

# Worst slack, total negative slack and failing endpoints of each corner, after a full update.
# The timer's incremental worst slack is never used. After replace_cell and a slack query at the
# swapped cell's pins it read -1,265 ps on a scan enable pin whose path had 8,680 ps to spare,
# where a full update of the same netlist read +6.5 ps. The -1,388.73 ps of the second routed
# top (runs/bfp_top_route_2.rst) came from the same kind of reading, whose run left no log to
# confirm it.
proc eco_figures {} {
  sta::delays_invalid
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    foreach min_max {max min} {
      set wns [sta::worst_slack -corner $corner -$min_max]
      set tns [sta::total_negative_slack -corner $corner -$min_max]
      set failing [dict create]
      foreach path_end [find_timing_paths -corner $corner -path_delay $min_max -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if { [$path_end slack] < 0 } {
          dict set failing [get_full_name [[$path_end vertex] pin]] 1
        }
      }
      dict set figures $corner $min_max [list $wns $tns [dict size $failing]]
    }
  }
  return $figures
}

proc eco_print { prefix label figures } {
  dict for {corner checks} $figures {
    lassign [dict get $checks max] setup_wns setup_tns setup_count
    lassign [dict get $checks min] hold_wns hold_tns hold_count
    puts [format "%s: %s, %s: setup WNS %.2f ps, TNS %.2f ps, %d endpoints; hold WNS %.2f ps, TNS %.2f ps, %d endpoints" \
            $prefix $label $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
  }
}

# Cells with an output in a clock network, as the timer traces it (tree buffers, clock gates and
# the buffer that drives core_clk_out), are never swapped.
proc eco_clock_instance { inst } {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      return 1
    }
  }
  return 0
}

# Data-path instances of a path: the timer lists its pins from the endpoint back, so from the
# capture register (left out) back to the launch register or the input port
proc eco_data_instances { path_end } {
  set insts {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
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

# Candidates by name, taken before any swap of the round: a swap frees the paths that
# find_timing_paths returned. Its -slack_max is in ps, like the margins.
proc eco_candidates { min_max margin count } {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach inst [eco_data_instances $path_end] {
      dict set found [get_full_name $inst] $inst
    }
  }
  return $found
}

# Worst slack at the instance's outputs, in ps (pin properties are in the user's time unit)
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

# The twin of the next Vt keeps footprint and pins, so the routing stands. It is taken from the
# library of the instance's own corner, since every corner's libraries hold a cell of that name.
proc eco_twin { inst faster } {
  set cell [get_lib_cells -of_objects $inst]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_name $cell] -> stem vt] } {
    return ""
  }
  set order {R L SL}
  set index [expr { [lsearch -exact $order $vt] + ($faster ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  regexp {_(SS|TT|FF)_} [get_name [get_property $cell library]] -> process
  foreach twin [get_lib_cells -quiet */${stem}[lindex $order $index]] {
    if { [string match *_${process}_* [get_name [get_property $twin library]]] } {
      return $twin
    }
  }
  return ""
}

# Pins over the slew limit at any corner, from the timer's report, and the instance that drives
# each one's net
proc eco_slew_drivers {} {
  sta::delays_invalid
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name slack] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  return $drivers
}

# Offset in ps of core_clk_out's edge at the pin from the mean register arrival, at each corner,
# both midway between early and late as the specification's window takes them. The pin carries
# the generated clock, whose latency mixes the corners in this session, so the edge is read at
# the buffer's output per corner and the wire to the pin is added: its late delay, which is the
# slow corner's, and its early delay, which is the fast corner's, each without the derate.
proc eco_forward_offsets {} {
  sta::delays_invalid
  set port [sta::find_pin core_clk_out]
  set output [sta::find_pin core_clk_out_buffer/Y]
  set wire [dict create \
    slow [expr { ([get_property $port arrival_max_rise] - [get_property $output arrival_max_rise]) / 1.05 }] \
    fast [expr { ([get_property $port arrival_min_rise] - [get_property $output arrival_min_rise]) / 0.95 }]]
  lassign [::clock_arrival::measure core_clk] name pins means
  set edges [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
  if { ![dict exists $edges core_clk] } {
    utl::error FLW 978 "eco: no core_clk edge at core_clk_out_buffer/Y"
  }
  set offsets [dict create]
  dict for {corner seconds} [dict get $edges core_clk] {
    if { ![dict exists $wire $corner] } {
      utl::error FLW 978 "eco: corner $corner is neither slow nor fast"
    }
    dict set offsets $corner [expr { [sta::time_sta_ui $seconds] + [dict get $wire $corner] \
                                     - [sta::time_sta_ui [dict get $means $corner]] }]
  }
  return $offsets
}

proc eco_forward_worst { offsets } {
  set worst 0.0
  dict for {corner offset} $offsets {
    set worst [expr { max($worst, abs($offset)) }]
  }
  return $worst
}

set before [eco_figures]
eco_print $eco_label before $before

# Forwarded clock. Its tap was chosen on the clock tree stage's estimate, which read the long
# wire to the west pin some 70 ps slower than extraction (build 2: 36.4 ps early at SS, 6.5 ps
# late at FF). Each Vt of the pin's buffer is tried, and the one whose worst corner lies nearest
# the mean register arrival stays; the routing stands.
set forward_buffer [get_cells -quiet core_clk_out_buffer]
if { $forward_buffer != "" } {
  set forward_cells [list [get_lib_cells -of_objects $forward_buffer]]
  foreach faster {0 1} {
    set twin [eco_twin $forward_buffer $faster]
    if { $twin != "" } {
      lappend forward_cells $twin
    }
  }
  set forward_best ""
  foreach cell $forward_cells {
    replace_cell $forward_buffer $cell
    set offsets [eco_forward_offsets]
    puts [format "$eco_label: core_clk_out_buffer as %s, edge minus mean %s ps" [get_name $cell] \
            [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]]
    if { $forward_best == "" || [eco_forward_worst $offsets] < [lindex $forward_best 1] } {
      set forward_best [list $cell [eco_forward_worst $offsets]]
    }
  }
  replace_cell $forward_buffer [lindex $forward_best 0]
  puts [format "$eco_label: core_clk_out_buffer stays %s, worst corner %.1f ps from the mean" \
          [get_name [lindex $forward_best 0]] [lindex $forward_best 1]]
  if { [lindex $forward_best 1] > 30.0 } {
    utl::warn FLW 978 "$eco_label: core_clk_out lies outside the 30 ps window at some corner"
  }
}

# Slew: the driver of a net over its limit goes to a faster Vt, undone where the hold slack at
# the cell drops below the margin
set slew_swaps 0
for { set round 1 } { $round <= 3 } { incr round } {
  set changed 0
  dict for {name inst} [eco_slew_drivers] {
    if { [eco_clock_instance $inst] } {
      continue
    }
    set twin [eco_twin $inst 1]
    if { $twin == "" } {
      continue
    }
    set cell [get_lib_cells -of_objects $inst]
    set hold_before [eco_output_slack $inst min]
    replace_cell $inst $twin
    set hold_after [eco_output_slack $inst min]
    if { $hold_after < $hold_margin && $hold_after < $hold_before } {
      replace_cell $inst $cell
      continue
    }
    puts "$eco_label: slew round $round, $name [get_name $cell] to [get_name $twin]"
    incr changed
  }
  incr slew_swaps $changed
  if { $changed == 0 } {
    break
  }
}
# A full update first: after replace_cell the incremental reading missed four pins over the
# limit on the second routed top (runs/bfp_top_build_3.rst)
sta::delays_invalid
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_left [sta::redirect_string_end]
puts "$eco_label: $slew_swaps drivers to a faster Vt for slew; left over:\n$slew_left"

# Setup: a faster Vt, undone where the hold slack at the cell drops below the margin
set clock_skipped [dict create]
set setup_swaps 0
set setup_undone 0
for { set round 1 } { $round <= 5 } { incr round } {
  set changed 0
  dict for {name inst} [eco_candidates max $setup_margin $path_count] {
    if { [eco_clock_instance $inst] } {
      dict set clock_skipped $name 1
      continue
    }
    set twin [eco_twin $inst 1]
    if { $twin == "" } {
      continue
    }
    set cell [get_lib_cells -of_objects $inst]
    set hold_before [eco_output_slack $inst min]
    replace_cell $inst $twin
    set hold_after [eco_output_slack $inst min]
    if { $hold_after < $hold_margin && $hold_after < $hold_before } {
      replace_cell $inst $cell
      incr setup_undone
      continue
    }
    puts "$eco_label: setup round $round, $name [get_name $cell] to [get_name $twin]"
    incr changed
  }
  incr setup_swaps $changed
  if { $changed == 0 } {
    break
  }
}

# Hold: a slower Vt, where the setup slack at the cell stays above the margin
set hold_swaps 0
set hold_undone 0
for { set round 1 } { $round <= 5 } { incr round } {
  set changed 0
  dict for {name inst} [eco_candidates min $hold_margin $path_count] {
    if { [eco_clock_instance $inst] } {
      dict set clock_skipped $name 1
      continue
    }
    set twin [eco_twin $inst 0]
    if { $twin == "" } {
      continue
    }
    set cell [get_lib_cells -of_objects $inst]
    replace_cell $inst $twin
    if { [eco_output_slack $inst max] < $setup_guard } {
      replace_cell $inst $cell
      incr hold_undone
      continue
    }
    puts "$eco_label: hold round $round, $name [get_name $cell] to [get_name $twin]"
    incr changed
  }
  incr hold_swaps $changed
  if { $changed == 0 } {
    break
  }
}

set after [eco_figures]
eco_print $eco_label before $before
eco_print $eco_label after $after
puts "$eco_label: $setup_swaps cells to a faster Vt ($setup_undone undone for hold),\
  $hold_swaps to a slower Vt ($hold_undone undone for setup),\
  [dict size $clock_skipped] clock-network cells on failing paths left alone,\
  [expr { [clock seconds] - $eco_start }] s"

# The stage stops where the ECO made any corner worse: a worst slack that fell below its margin
# or a total negative slack that grew
set worse {}
foreach corner $corners {
  foreach min_max {max min} margin [list $setup_margin $hold_margin] check {setup hold} {
    lassign [dict get $before $corner $min_max] wns_before tns_before
    lassign [dict get $after $corner $min_max] wns_after tns_after
    if { ($wns_after < $wns_before - 0.01 && $wns_after < $margin) || $tns_after < $tns_before - 0.01 } {
      lappend worse [format "%s %s WNS %.2f to %.2f ps, TNS %.2f to %.2f ps" \
                       $corner $check $wns_before $wns_after $tns_before $tns_after]
    }
  }
}
if { [llength $worse] > 0 } {
  utl::error FLW 977 "$eco_label: result worse than its input: [join $worse {; }]"
}
