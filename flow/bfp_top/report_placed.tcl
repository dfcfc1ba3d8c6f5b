# Placed timing at SS in mode func, and the long wires of the spine
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_place_timing.txt
set report [open $report_file w]

# Whole design, and each clock alone
# Path group "path delay" holds the bounds on the asynchronous inputs and on scan_en. The
# forwarded clock's window joins it once the clock tree is built.
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set report [open $report_file w]
puts $report "all groups: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps"
puts "placed setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps, all groups"
foreach group {core_clk fab_clk ref_clk {path delay}} {
  set ends [find_timing_paths -path_delay max -scenes slow -path_group $group \
    -group_path_count 100000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    utl::error FLW 972 "timing: no paths in group $group"
  }
  set group_wns [[lindex $ends 0] slack]
  set group_tns 0.0
  set failing 0
  foreach end $ends {
    if { [$end slack] < 0 } {
      set group_tns [expr { $group_tns + [$end slack] }]
      incr failing
    }
  }
  set line [format "%s: setup WNS %s ps, TNS %s ps, %d of %d endpoints failing" $group \
    [sta::format_time $group_wns 1] [sta::format_time $group_tns 1] $failing [llength $ends]]
  puts $report $line
  puts "placed $line"
}

# Hold before any repair, at the fast corner
set hold_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1]
if { [llength $hold_ends] == 0 } {
  utl::error FLW 974 "timing: no hold path"
}
set line "hold WNS at fast, before repair: [sta::format_time [[lindex $hold_ends 0] slack] 1] ps"
puts $report $line
puts "placed $line"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report_file

# Pin position, for the distance between a path's ends
proc pin_xy { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if { !$found } {
    utl::error FLW 973 "timing: no shape for [get_full_name $pin]"
  }
  return [list $x $y]
}

# Worst path between two sets of pins, and the longest of their paths
proc long_wire { label from to } {
  global report_file
  if { [llength $from] == 0 || [llength $to] == 0 } {
    utl::error FLW 970 "timing: $label matches no pins"
  }
  set ends [find_timing_paths -path_delay max -scenes slow -from $from -to $to \
    -group_path_count 5000 -endpoint_path_count 1]
  # No path at all is a finding to read, not a failure of the report.
  if { [llength $ends] == 0 } {
    set report [open $report_file a]
    puts $report "\n$label: no timed path"
    close $report
    puts "$label: no timed path"
    return
  }
  set longest ""
  set longest_distance -1
  foreach end $ends {
    lassign [pin_xy [get_property $end startpoint]] x0 y0
    lassign [pin_xy [get_property $end endpoint]] x1 y1
    set distance [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
    if { $end == [lindex $ends 0] } {
      set worst_distance $distance
    }
    if { $distance > $longest_distance } {
      set longest $end
      set longest_distance $distance
    }
  }

  set report [open $report_file a]
  foreach {kind end distance} [list worst [lindex $ends 0] $worst_distance longest $longest $longest_distance] {
    set line [format "%s, %s path: slack %s ps, data arrival %s ps, ends %.1f um apart (%s to %s)" \
      $label $kind [sta::format_time [$end slack] 1] [sta::format_time [$end data_arrival_time] 1] \
      $distance [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts $line
    puts $report "\n$line"
  }
  close $report
  report_checks -path_delay max -scenes slow -from $from -to $to -fields {slew cap fanout} \
    -format full_clock_expanded >> $report_file
}

# Register pins of a unit
proc unit_pins { unit pin } {
  return [get_pins -quiet $unit.*/$pin]
}

long_wire "station 1 to station 2" [unit_pins u_station_north QN] [unit_pins u_station_south D]
foreach lane {sw se nw ne} {
  long_wire "statistics to the $lane lane port" [unit_pins u_stats QN] [unit_pins u_lane_port_$lane D]
  long_wire "$lane lane port to statistics" [unit_pins u_lane_port_$lane QN] [unit_pins u_stats D]
}

# Each lane's input pins from its own port registers, and from the other lanes' port
# registers, which must reach them by no path
foreach lane {sw se nw ne} {
  set lane_pins [get_pins -quiet u_lane_$lane/* -filter "direction == input"]
  long_wire "$lane lane port registers to the $lane lane pins" [unit_pins u_lane_port_$lane QN] $lane_pins
  set others {}
  foreach pin [unit_pins u_lane_port_* QN] {
    if { ![string match "u_lane_port_$lane.*" [get_full_name $pin]] } {
      lappend others $pin
    }
  }
  long_wire "other lane port registers to the $lane lane pins" $others $lane_pins
}
