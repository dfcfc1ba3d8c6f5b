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
set input [open $::env(READBACK_SDC) r]
set text [read $input]
close $input
set references [lsort -unique [regexp -all -inline -- {-clock \[get_clocks \{\S+\}\] [^\n]*-reference_pin \[get_pins \{\S+\}\]} $text]]
set pairs {}
foreach match $references {
  regexp -- {-clock \[get_clocks \{(\S+)\}\]} $match -> clock
  regexp -- {-reference_pin \[get_pins \{(\S+)\}\]} $match -> name
  lappend pairs [list $clock $name]
}
foreach pair [lsort -unique $pairs] {
  lassign $pair clock name
  set pin [get_pins $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $arrivals $clock] } {
    puts "readback: no arrival of $clock at $name"
    exit 1
  }
  dict for {corner time} [dict get $arrivals $clock] {
    puts [format "readback: reference %s %s %s %s %.1f ps" $::env(READBACK_MODE) $::env(READBACK_CORNER) $clock $name [expr {$time * 1e12}]]
  }
}
