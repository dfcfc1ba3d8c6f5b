# Lane power grid on M1 to M6

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps
# The M6 straps are the lane's supply pins, where the top lands its M7 straps.
lassign $::env(LANE_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(LANE_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name {lane} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {lane} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {lane} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {lane} -layer {M5} -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid {lane} -layer {M6} -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid {lane} -layers {M1 M2}
add_pdn_connect -grid {lane} -layers {M2 M5}
add_pdn_connect -grid {lane} -layers {M5 M6}

# SRAM supply pins
# The SRAM M4 pins are reached from the lane's M5 straps, which cross every SRAM.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
