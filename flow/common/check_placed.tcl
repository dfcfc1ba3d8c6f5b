# Placed-design checks for CI: constraints, macros and supplies
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]
foreach name {CHECK_SETUP CHECK_LAYOUT} {
  if { ![info exists ::env($name)] } {
    set ::env($name) 1
  }
}

proc finish { failures passed } {
  if { [llength $failures] == 0 } {
    puts "CHECKS PASSED: $passed"
    exit 0
  }
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if { [llength $failures] > 50 } {
    puts "FAIL and [expr { [llength $failures] - 50 }] more"
  }
  puts "CHECKS FAILED: [llength $failures] findings"
  exit 1
}

# An output pin of a macro that has no timing arc in its Liberty
proc arcless_macro_output { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" || [get_property $pin direction] != "output" } {
    return 0
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if { $db_pin == "NULL" || ![[[$db_pin getInst] getMaster] isBlock] } {
    return 0
  }
  return [expr { [llength [get_timing_edges -to $pin]] == 0 }]
}

# An endpoint reached only from a macro output with no arc (the PLL lock) has an unclocked
# arrival, which check_setup counts as unconstrained even under a set_max_delay. Such an endpoint
# passes when its worst path starts at that pin and is timed against the bound. An input port
# without an input delay also starts unclocked paths, and those still fail.
proc bounded_from_macro { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    return 0
  }
  set ends [find_timing_paths -to $pin -path_delay max]
  if { [llength $ends] == 0 } {
    return 0
  }
  set end [lindex $ends 0]
  if { ![$end is_path_delay] || [$end is_unconstrained] } {
    return 0
  }
  return [arcless_macro_output [get_full_name [get_property $end startpoint]]]
}

# Constraints as committed
# A name that matches nothing is only a warning in sta, so every warning read here fails.
utl::teeStringBegin
set sdc_error [catch { read_sdc $::env(CHECK_SDC) } sdc_message]
set sdc_log [utl::teeStringEnd]
if { $sdc_error } {
  lappend failures "sdc: $sdc_message"
}
# Sign-off takes the asynchronous output of a black box only as the start of its set_max_delay,
# which the timer flags as no valid start point when the pin has no arc. Such a warning is noted,
# and the bound itself is checked below at the endpoints.
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-1554.* '([^']+)' is not a valid start point} $line -> name]
       && [arcless_macro_output $name] } {
    puts "NOTE sdc: $name is an output of a black box with no timing arc ($line)"
  } elseif { [regexp {WARNING|ERROR} $line] } {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints and other gaps
if { $::env(CHECK_SETUP) } {
  # A forwarded clock leaves on an output port that is the source of a generated clock.
  # check_setup lists that port as an output with no delay and as an unconstrained endpoint,
  # although it carries a clock, so only those two entries are taken out, with a note.
  set clock_ports {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      foreach source [get_property $clock sources] {
        if { [get_ports -quiet [get_full_name $source]] != "" } {
          lappend clock_ports [get_full_name $source]
        }
      }
    }
  }

  utl::teeStringBegin
  check_setup -verbose
  set setup_log [string trim [utl::teeStringEnd]]

  # Each warning line, then its indented entries
  set sections {}
  foreach line [split $setup_log "\n"] {
    if { [string match "  *" $line] && [llength $sections] > 0 } {
      lset sections end 1 [concat [lindex $sections end 1] [list $line]]
    } elseif { $line != "" } {
      lappend sections [list $line {}]
    }
  }
  foreach section $sections {
    lassign $section header entries
    set kept {}
    foreach entry $entries {
      set name [string trim $entry]
      if { [lsearch -exact $clock_ports $name] >= 0
           && [regexp {missing set_output_delay|unconstrained endpoint} $header] } {
        puts "NOTE check_setup: $name is the source of a generated clock, not a data output ($header)"
        continue
      }
      if { [regexp {unconstrained endpoint} $header] && [bounded_from_macro $name] } {
        puts "NOTE check_setup: $name is timed by a set_max_delay from a black box pin with no arc ($header)"
        continue
      }
      lappend kept $entry
    }
    if { [llength $entries] == 0 || [llength $kept] > 0 } {
      lappend failures "check_setup: $header"
      foreach entry $kept {
        lappend failures "check_setup: $entry"
      }
    }
  }
} else {
  puts "NOTE check_setup skipped with $::env(CHECK_SDC)"
}

if { !$::env(CHECK_LAYOUT) } {
  finish $failures "$::env(CHECK_SDC)"
}

# Standard cell legality
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# Macro legality
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend failures "macro: $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro: $name lies outside the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      lappend failures "macro: $name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $macros] == 0 } {
  lappend failures "macro: none found"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [$block findNet $net] == "NULL" } {
    lappend failures "supply: no net $net"
  } elseif { [catch { check_power_grid -net $net } message] } {
    lappend failures "supply: check_power_grid -net $net: $message"
  }
}

finish $failures "$::env(CHECK_SDC), check_setup, placement, [llength $macros] macros, supplies"
