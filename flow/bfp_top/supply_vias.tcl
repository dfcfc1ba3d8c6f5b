# The M2-to-M5 supply vias of the M5 straps at the west edge leave M4 pads in the path of the
# wires from two M4 row pins (shorts with VSS in the detailed route). Those vias go; the rail
# and strap beside them stay connected through the other vias along them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set reach [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu 0.05]
set regions {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $m4 } {
        lappend regions [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $margin }] \
          [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $margin }]]
      }
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [$via getBottomLayer] != $m4 && [$via getTopLayer] != $m4 } {
        continue
      }
      foreach region $regions {
        lassign $region x0 y0 x1 y1
        if { [$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1 } {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 970 "removed $removed supply vias with an M4 pad beside an M4 signal pin"
