# Spare cells of a routed level: list, kinds, and the distance rule of the spare plan
#
# openroad -exit scripts/spare_list.tcl with SPARE_DB (database), SPARE_LEVEL (bfp_lane or
# bfp_top) and SPARE_LIST (CSV out); SPARE_RADIUS_UM overrides the plan's distance (self-test).
source $::env(BFP_ROOT)/flow/common/spares.tcl

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set plan [dict get $::spare_plan $level]
set radius [dict get $plan radius_um]
if { [info exists ::env(SPARE_RADIUS_UM)] && $::env(SPARE_RADIUS_UM) != "" } {
  set radius $::env(SPARE_RADIUS_UM)
}
set failures 0

# spares, each free while its inputs are still on its cluster's tie nets
set rows {}
set clusters [dict create]
set kinds [dict create]
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if { ![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind copy] } {
    continue
  }
  set centre [spare_centre $inst]
  dict lappend clusters $cluster $centre
  dict incr kinds $kind
  set state free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" &&
         ($net == "NULL" || ![string match spare_c${cluster}_* [$net getName]]) } {
      set state used
    }
  }
  if { $state == "used" } {
    incr used
  }
  if { ![$inst isPlaced] } {
    puts "FAIL: spare [$inst getName] is not placed"
    incr failures
  }
  lappend rows [list [$inst getName] $kind [[$inst getMaster] getName] \
    [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }] \
    [$inst getOrient] $cluster $state]
}

# each cluster's unit: that of the register nearest its centre
set cluster_centres [dict create]
dict for {cluster points} $clusters {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  dict set cluster_centres $cluster [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}
set cluster_units [dict create]
dict for {cluster centre} $cluster_centres {
  set nearest -1
  set unit "-"
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]] } {
      continue
    }
    set distance [spare_distance $centre [spare_centre $inst]]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
      regexp {^([^.]+)} [string map {\\ ""} [$inst getName]] -> unit
    }
  }
  dict set cluster_units $cluster $unit
}

set list [open $::env(SPARE_LIST) w]
puts $list "instance,kind,master,x_um,y_um,orientation,cluster,unit,state"
foreach row $rows {
  lassign $row name kind master x y orient cluster state
  puts $list [format "%s,%s,%s,%.3f,%.3f,%s,%d,%s,%s" $name $kind $master $x $y $orient [scan $cluster %d] \
    [dict get $cluster_units $cluster] $state]
}
close $list
dict for {cluster unit} $cluster_units {
  lassign [dict get $cluster_centres $cluster] x y
  puts [format "cluster %2d at (%.1f, %.1f) um beside %s" [scan $cluster %d] [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }] $unit]
}

# every planned kind in every cluster
set planned_clusters [dict get $plan clusters]
if { [dict size $clusters] != $planned_clusters } {
  puts "FAIL: [dict size $clusters] spare clusters, $planned_clusters planned"
  incr failures
}
set total 0
foreach {kind master copies} $::spare_kinds {
  set count [expr { [dict exists $kinds $kind] ? [dict get $kinds $kind] : 0 }]
  puts [format "%-6s %-22s %4d" $kind $master $count]
  incr total $count
  if { $count != $copies * $planned_clusters } {
    puts "FAIL: $count spares of kind $kind, [expr { $copies * $planned_clusters }] planned"
    incr failures
  }
}
puts "spares $total, used by ECOs $used"

# distance from each register of the control units to its nearest whole cluster: the farthest
# cell of the cluster whose farthest cell is nearest
set registers 0
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]] } {
    continue
  }
  set matched 0
  foreach pattern [dict get $plan units] {
    if { [string match $pattern [$inst getName]] } {
      set matched 1
      break
    }
  }
  if { !$matched } {
    continue
  }
  incr registers
  set centre [spare_centre $inst]
  set nearest -1
  dict for {cluster points} $clusters {
    set farthest 0
    foreach point $points {
      set farthest [expr { max($farthest, [spare_distance $centre $point]) }]
    }
    if { $nearest < 0 || $farthest < $nearest } {
      set nearest $farthest
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set worst_um [expr { $worst / double($dbu) }]
puts [format "control registers %d, farthest from a whole cluster %.1f um (%s), allowed %.1f um" \
  $registers $worst_um $worst_name $radius]
if { $registers == 0 } {
  puts "FAIL: no register matches [dict get $plan units]"
  incr failures
} elseif { $worst_um > $radius } {
  puts "FAIL: a control register is [format %.1f $worst_um] um from the nearest spare cluster"
  incr failures
}

if { $failures > 0 } {
  puts "spare list: FAIL ($failures)"
  exit 1
}
puts "spare list: pass"
