# SRAM gates, then the port budgets against the built tree
bfp_check_sram_clocks

# The SDC places the port budgets at the mean register arrival, known only now.
set ::clock_tree_built 1
source $::env(BFP_FLOW_SDC)
estimate_parasitics -placement

# Port registers far ahead of the mean. The tree builder knows nothing of the port-register
# window, and one lane build left a bank data register 48 ps ahead of the mean against a
# window of 44.4 ps. Each register more than port_lead ps early at the slow corner gets a
# delay buffer on its clock pin, placed at the register.
# Registers that a port reaches through logic, or that reach one, the ends of the scan chains
# among them. The test-mode controls are left out, since they reach every scan flop.
proc bfp_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getName] in {scan_en scan_mode} || [$bterm getNet] == "NULL" } {
      continue
    }
    set net [$bterm getNet]
    if { [$net getSigType] == "CLOCK" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    lappend queue [list [$bterm getIoType] $net]
  }
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] direction net
    set queue [lrange $queue 1 end]
    if { [dict exists $seen $direction,[$net getName]] } {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { $direction == "INPUT" && [$iterm isInputSignal] } {
        if { [$master isSequential] } {
          if { [[$iterm getMTerm] getName] in {D SI} } {
            dict set found [$inst getName] 1
          }
        } else {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend queue [list INPUT [$out getNet]]
            }
          }
        }
      } elseif { $direction == "OUTPUT" && [$iterm isOutputSignal] } {
        if { [$master isSequential] } {
          dict set found [$inst getName] 1
        } else {
          foreach in [$inst getITerms] {
            if { [$in isInputSignal] && [$in getNet] != "NULL" } {
              lappend queue [list OUTPUT [$in getNet]]
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc bfp_slow_arrivals { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    set latest 0.0
    dict for {corner seconds} $corners {
      set latest [expr { max($latest, $seconds) }]
    }
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui $latest]
  }
  set latest 0.0
  dict for {corner seconds} $means {
    set latest [expr { max($latest, $seconds) }]
  }
  return [list [sta::time_sta_ui $latest] $arrivals]
}

set port_lead 30.0
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delayed 0
set port_registers [bfp_port_registers]
for { set pass 1 } { $pass <= 3 } { incr pass } {
  lassign [bfp_slow_arrivals core_clk] mean arrivals
  set changed 0
  foreach name $port_registers {
    set sta_pin [sta::find_pin "$name/CLK"]
    if { $sta_pin == "NULL" || $sta_pin == "" } {
      continue
    }
    set pin [get_full_name $sta_pin]
    if { ![dict exists $arrivals $pin] || [dict get $arrivals $pin] >= $mean - $port_lead } {
      continue
    }
    set inst [$block findInst $name]
    set clock_term [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block $delay_master "bfp_port_delay_[incr delayed]"]
    set net [odb::dbNet_create $block "bfp_port_delay_${delayed}_net"]
    $net setSigType CLOCK
    set parent [$clock_term getNet]
    $clock_term disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_term connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 925 [format "%s clocked %.1f ps ahead of the mean %.1f ps: delay buffer added" \
      $name [expr { $mean - [dict get $arrivals $pin] }] $mean]
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 926 "[llength $port_registers] port registers, $delayed delay buffers on their clock pins"

# Clock gate enables beside their gates. Each gate's enable is ORed with the reset port, so the
# reset reaches every gate on the port's budget, and a placed build left the OR gate 14.5 fF of
# wire from its clock gate: 115 ps of edge at the gate's enable, which raised the gate's setup
# time to 81 ps at SS and failed the path by 6.4 ps. An enable driver that drives its gate alone
# moves next to the gate, so the long wire is on its inputs, which strong buffers drive.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 2 } {
    continue
  }
  set driver [bfp_net_driver $net]
  if { $driver == "NULL" || [[$driver getMaster] isSequential] || [$driver isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
utl::info FLW 928 "$moved clock gate enable drivers moved beside their gates"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
