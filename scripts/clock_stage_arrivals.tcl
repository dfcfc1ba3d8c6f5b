# Late (max, rise) clock arrival at the input pin of every clock buffer, clock gate and lane clock
# pin of the top, at one corner, with one of three kinds of parasitics:
#   estimate  placement estimate, with the clock wire RC that flow/bfp_top/pre_cts.tcl sets
#   grt       a fresh global route of the database (pin access, global_route), as the global route
#             stage routes it
#   spef      extracted parasitics from CLOCK_STAGE_SPEF
# One line per pin: pin master arrival_ps driver net_hpwl_um net_terms x_um y_um.
# Used to read where the clock tree stage's estimate and the routed top part (runs/bfp_top_trees_2.rst).
# Environment: CLOCK_STAGE_LIBERTY (files), CLOCK_STAGE_ODB, CLOCK_STAGE_SDC, CLOCK_STAGE_MODE,
# CLOCK_STAGE_SPEF (spef mode), CLOCK_STAGE_ROOT (folder the SDC's relative paths start from),
# CLOCK_STAGE_OUT, PLATFORM_DIR.
foreach library $::env(CLOCK_STAGE_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_STAGE_ODB)
set ::clock_tree_built 1
set mode $::env(CLOCK_STAGE_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
proc stage_parasitics { mode } {
  switch $mode {
    estimate {
      set_wire_rc -clock -resistance 2.1e-02 -capacitance 1.18e-01
      estimate_parasitics -placement
    }
    grt {
      if { ![grt::have_routes] } {
        set ::env(MIN_ROUTING_LAYER) M2
        set ::env(MIN_CLK_ROUTING_LAYER) M4
        set ::env(MAX_ROUTING_LAYER) M7
        source $::env(PLATFORM_DIR)/fastroute.tcl
        pin_access
        global_route -congestion_iterations 30
      }
      estimate_parasitics -global_routing
    }
    spef {
      read_spef $::env(CLOCK_STAGE_SPEF)
    }
    default {
      error "clock_stage_arrivals: unknown mode $mode"
    }
  }
}
# parasitics before and after the SDC, as the flow reads them
stage_parasitics $mode
set out_name [file normalize $::env(CLOCK_STAGE_OUT)]
cd $::env(CLOCK_STAGE_ROOT)
read_sdc $::env(CLOCK_STAGE_SDC)
set_propagated_clock [all_clocks]
stage_parasitics $mode

set out [open $out_name w]
set lines 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|ICG|INV|bfp_lane)} $master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "NULL" || $pin == "" || ![sta::is_clock $pin] } {
      continue
    }
    set net [$iterm getNet]
    set driver -
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [[$term getInst] getName]
      }
    }
    set box [$net getTermBBox]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.2f %s %.1f %d %.1f %.1f" "[$inst getName]/[[$iterm getMTerm] getName]" \
      $master [get_property $pin arrival_max_rise] $driver [expr { ([$box dx] + [$box dy]) / 1000.0 }] \
      [llength [$net getITerms]] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    incr lines
  }
}
close $out
if { $lines == 0 } {
  error "clock_stage_arrivals: no clock pins found"
}
puts "clock_stage_arrivals: $lines pins"
