# Handed-off netlist, parasitics and SDC of one mode, read back in sta at one corner
foreach path [concat $::env(READBACK_LIBS) $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)] {
  if { ![file isfile $path] } {
    puts "readback: $path is missing"
    exit 1
  }
}

foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "readback: $::env(READBACK_MODE) $::env(READBACK_CORNER) setup $setup hold $hold"

# clock arrival at the budgets' reference registers
# This is the arrival that every port budget counts from, midway between early and late, as the
# sign-off package takes it, for a chip tool that takes the budgets as plain numbers.
source /opt/signoff/sdc.tcl
proc readback_references { path } {
  set input [open $path r]
  set text [read $input]
  close $input
  set pairs {}
  foreach match [lsort -unique [regexp -all -inline -- {-clock \[get_clocks \{\S+\}\] [^\n]*-reference_pin \[get_pins \{\S+\}\]} $text]] {
    regexp -- {-clock \[get_clocks \{(\S+)\}\]} $match -> clock
    regexp -- {-reference_pin \[get_pins \{(\S+)\}\]} $match -> name
    lappend pairs [list $clock $name]
  }
  return [lsort -unique $pairs]
}
proc readback_arrivals { kind pairs } {
  foreach pair $pairs {
    lassign $pair clock name
    set pin [get_pins $name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $arrivals $clock] } {
      puts "readback: no arrival of $clock at $name"
      exit 1
    }
    dict for {corner time} [dict get $arrivals $clock] {
      puts [format "readback: %s %s %s %s %s %.2f ps" $kind $::env(READBACK_MODE) $::env(READBACK_CORNER) $clock $name [expr {$time * 1e12}]]
    }
    # early and late arrival, derated, which the budgets' hold and setup checks count from
    puts [format "readback: %s_window %s %s %s %s %.2f %.2f ps" $kind $::env(READBACK_MODE) $::env(READBACK_CORNER) \
            $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
readback_arrivals reference [readback_references $::env(READBACK_SDC)]

# The registers that sign-off's own session chose for the same budgets (its effective SDC of this
# mode and corner), read in this session: where sign-off chose another register near the mean,
# the slacks of paths through the ports move by the difference of the two registers' early
# (hold) or late (setup) arrivals, and the manifest allows for it. Only mode func at SS is held against sign-off. In mode scan sign-off may
# choose a register behind a clock gate, whose enable the scan constraints hold at 1, and OpenSTA
# passes no edge through such a gate (top, scan at TT: u_distributor.g_entry[0].data[156]).
if { [info exists ::env(READBACK_SIGNOFF_SDC)] && $::env(READBACK_SIGNOFF_SDC) ne ""
     && $::env(READBACK_MODE) eq "func" && $::env(READBACK_CORNER) eq "SS" } {
  if { ![file isfile $::env(READBACK_SIGNOFF_SDC)] } {
    puts "readback: $::env(READBACK_SIGNOFF_SDC) is missing"
    exit 1
  }
  set signoff_pairs [readback_references $::env(READBACK_SIGNOFF_SDC)]
  if { [llength $signoff_pairs] == 0 } {
    puts "readback: no reference register in $::env(READBACK_SIGNOFF_SDC)"
    exit 1
  }
  readback_arrivals signoff_reference $signoff_pairs
}
