# Cell counts of the synthesized netlist
read_db $::env(RESULTS_DIR)/1_synth.odb

set counts [dict create total 0 buffers 0 ties 0 logic 0 flops 0 clock_gates 0 inverters 0 slvt 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts total
  if { [string match *_SL $name] } {
    dict incr counts slvt
  }
  if { [$master isBlock] } {
    dict incr counts macros
    continue
  }
  if { [string match BUF* $name] || [string match HB* $name] } {
    dict incr counts buffers
    continue
  }
  if { [string match TIE* $name] } {
    dict incr counts ties
    continue
  }
  dict incr counts logic
  if { [regexp {^(DFF|SDF)} $name] } {
    dict incr counts flops
  } elseif { [string match ICG* $name] } {
    dict incr counts clock_gates
  } elseif { [regexp {^(INV|CKINV)} $name] } {
    dict incr counts inverters
  }
}

set report [open $::env(REPORTS_DIR)/1_cell_counts.txt w]
dict for {key value} $counts {
  puts $report "$key $value"
  puts "cells $key $value"
}
close $report
