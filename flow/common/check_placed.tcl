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

# Constraints as committed
# A name that matches nothing is only a warning in sta, so every warning read here fails.
utl::teeStringBegin
set sdc_error [catch { read_sdc $::env(CHECK_SDC) } sdc_message]
set sdc_log [utl::teeStringEnd]
if { $sdc_error } {
  lappend failures "sdc: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints and other gaps
if { $::env(CHECK_SETUP) } {
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [string trim [utl::teeStringEnd]]
  if { $setup_log != "" } {
    foreach line [split $setup_log "\n"] {
      lappend failures "check_setup: $line"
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
