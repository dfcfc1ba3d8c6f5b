# M8 and M9 resistance, from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report reads its SPEF once, without a corner, and the fast corner's nets then keep
# the slow corner's pin loads (FF hold -6.00 ps where sign-off read -6.3 ps on clean build 1).
# For the rest of this session a read without a corner is made for each corner instead.
if { [info commands ::bfp_read_spef_once] == "" && [info exists ::env(CORNERS)] } {
  rename ::read_spef ::bfp_read_spef_once
  proc ::read_spef { args } {
    if { [lsearch -exact $args -corner] >= 0 } {
      return [::bfp_read_spef_once {*}$args]
    }
    foreach corner $::env(CORNERS) {
      ::bfp_read_spef_once -corner $corner {*}$args
    }
  }
}
