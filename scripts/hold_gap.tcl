# Hold slack of every endpoint below 80 ps at one corner, with the kind of each scan hop
foreach library $::env(HOLD_GAP_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_GAP_ODB)
set ::clock_tree_built 1
source $::env(HOLD_GAP_SDC)
if { $::env(HOLD_GAP_SPEF) eq "" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_GAP_SPEF)
}
set_propagated_clock [all_clocks]

# scan hop kind: same or other leaf clock net than the flop that drives SI, or a port
proc hold_gap_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [hold_gap_driver $net]
  for { set hops 0 } { $hops < 64 && $driver != "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } { incr hops } {
    set driver [hold_gap_driver [[$driver findITerm A] getNet]]
  }
  set kind port
  if { $driver != "NULL" && [string match SDF* [[$driver getMaster] getName]] } {
    set kind [expr { [[$driver findITerm CLK] getNet] == [[$inst findITerm CLK] getNet] ? "same" : "other" }]
  }
  dict set kinds [string map {\\ {}} [$inst getName]]/SI $kind
}

set out [open $::env(HOLD_GAP_OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 80.0] {
  set pin [get_full_name [$path pin]]
  set kind data
  if { [dict exists $kinds $pin] } {
    set kind [dict get $kinds $pin]
  } elseif { [string match */SI $pin] } {
    set kind unknown
  }
  puts $out [format "%s %.3f %s" $pin [sta::time_sta_ui [$path slack]] $kind]
}
puts $out complete
close $out
