# Clock arrival of the lane's gated groups on a lane sign-off run, one corner a session
#
# Environment: RUN (a lane sign-off run folder), CORNER (SS, TT or FF), MODE (default func).
# Prints one line for each group of clock gates that differ only in an index, one for the
# registers behind no gate, and the hold buffers. A report, not a check: it stops only when it
# can't read its inputs or finds no clock sink.

proc fail {reason} {
  puts "LANE CLOCK GROUPS FAIL: $reason"
  exit 1
}

foreach name {RUN CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set run $::env(RUN)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set role [dict get {SS slow TT typical FF fast} $corner]

# Liberty of the corner, as the run's power session lists them for TT
set script [file join $run power power.tcl]
if {![file exists $script]} {
  fail "no $script"
}
regexp {set ::so::libs \[list ([^\]]*)\]} [read [open $script]] -> libraries
set count 0
foreach library $libraries {
  set library [string trim $library \"]
  if {[string match *macro0.lib $library]} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  } else {
    set library [string map [list _TT_ _${corner}_] $library]
  }
  read_liberty $library
  incr count
}
if {$count == 0} {
  fail "no Liberty in $script"
}

read_db [file join $run layout final.odb]
set spef [file join $run parasitics $corner.spef]
if {![file exists $spef]} {
  set spef [file join $run parasitics TT.spef]
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
source /opt/signoff/sdc.tcl
read_sdc [file join $run timing $mode $corner effective.sdc]

# Pin arrivals come in the Liberty's unit, which is ps for ASAP7.
report_worst_slack -max > /dev/null

# Gate above each clock sink, through buffers and inverters
proc gate_of {pin} {
  set net [$pin getNet]
  while {$net != "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [$term getIoType] == "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fakeram_* [$master getName]]} {
    set pin [$inst findITerm clk]
    set clock_pin "[$inst getName]/clk"
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
    set clock_pin "[$inst getName]/CLK"
  } else {
    continue
  }
  if {$pin == "NULL"} {
    continue
  }
  set gate [gate_of $pin]
  set group [expr {$gate eq "" ? "no gate" : [regsub -all {\[[0-9]+\]} [string map {\\ {}} $gate] {[*]}]}]
  set sta_pin [sta::find_pin $clock_pin]
  if {$sta_pin == "" || $sta_pin == "NULL"} {
    fail "no timing pin $clock_pin"
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  dict lappend groups $group $arrival
}
if {[dict size $groups] == 0} {
  fail "no clock sink with an arrival"
}

set all {}
puts [format "lane clock groups: %s, mode %s, corner %s" $run $mode $corner]
puts [format "%-48s %6s %9s %9s %9s %9s" group sinks "mean ps" "min ps" "max ps" "skew ps"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set all [concat $all $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $mean $low $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f" "all sinks" [llength $all] \
  [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $low $high [expr {$high - $low}]]

set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts "hold buffers: $hold"
