# PLL routing blockage and the supply check

# No signal crosses the PLL on M1 to M7. Its pins are left open: the edge pins by stopping
# below them, and the supply stripes by gaps around them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set clearance [ord::microns_to_dbu 0.2]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "bfp_pll" } {
    continue
  }
  if { [$inst getOrient] != "R0" } {
    utl::error FLW 956 "floorplan: [$inst getName] is at [$inst getOrient], the blockage expects R0"
  }
  set body [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  for { set level 1 } { $level <= 7 } { incr level } {
    set layer [$tech findLayer M$level]
    set top [$body yMax]
    set gaps {}
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [$geometry getTechLayer] != $layer } {
            continue
          }
          set x0 [expr { $origin_x + [$geometry xMin] }]
          set x1 [expr { $origin_x + [$geometry xMax] }]
          set y0 [expr { $origin_y + [$geometry yMin] }]
          set y1 [expr { $origin_y + [$geometry yMax] }]
          if { ($y1 - $y0) * 2 < [$body getDY] } {
            set top [expr { min($top, $y0 - $clearance) }]
          } else {
            lappend gaps [list [expr { $x0 - $clearance }] [expr { $x1 + $clearance }]]
          }
        }
      }
    }
    set x [$body xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap gap_start gap_end
      if { $gap_start > $x } {
        odb::dbObstruction_create $block $layer $x [$body yMin] $gap_start $top
      }
      set x [expr { max($x, $gap_end) }]
    }
    if { $x < [$body xMax] } {
      odb::dbObstruction_create $block $layer $x [$body yMin] [$body xMax] $top
    }
  }
  utl::info FLW 952 "floorplan: routing blockage on M1 to M7 over [$inst getName]"
}

# Every supply pin on a net, and both grids connected
set failures 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      utl::warn FLW 953 "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    utl::warn FLW 954 "supply: check_power_grid -net $net: $message"
    incr failures
  }
}
if { $failures > 0 } {
  utl::error FLW 955 "supply: $failures findings"
}
