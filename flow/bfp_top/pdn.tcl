# Top power grid from the rails to the M9 supply pins

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps
# M5 and M6 stop at the lanes and the PLL, whose obstructions cover them. M7 crosses the
# lanes and lands on their M6 supply pins. The M9 straps are the block's supply pins.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(TOP_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid {top} -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# Lanes
define_pdn_grid -name {lane} -voltage_domains {CORE} -macro -cells {bfp_lane} -halo {0 0 0 0}
add_pdn_connect -grid {lane} -layers {M6 M7} -cut_pitch 0.078

# PLL: its own M8 straps land on its M7 supply stripes, and the mesh's M9 straps, which cross
# the PLL, pick them up. A PLL grid of its own M9 would leave it apart from the mesh, because
# pdngen clears the top grid's M8 and M9 over a macro grid's area.
define_pdn_grid -name {pll} -voltage_domains {CORE} -macro -cells {bfp_pll} -halo {0 0 0 0}
lassign $::env(PLL_M8_STRAPS) width spacing pitch offset
add_pdn_stripe -grid {pll} -layer {M8} -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid {pll} -layers {M7 M8}
add_pdn_connect -grid {pll} -layers {M8 M9} -cut_pitch 0.114
