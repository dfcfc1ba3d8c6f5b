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
