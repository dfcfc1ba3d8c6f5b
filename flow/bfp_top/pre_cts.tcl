# Clock wires on M5, and core_clk_out off the tree
source $::env(COMMON_FLOW_DIR)/pre_cts.tcl

# The routed lane's abstract replaces the placed lane's before anything is routed.
source $::env(TOP_FLOW_DIR)/lane_master.tcl
bfp_take_lane_master $::env(BFP_LANE_LEF)

# The forwarded clock's port sits on the core clock net, and the tree builder stops on a port
# among its sinks. We give the port a buffer and a net of its own, driven from the PLL output.
# Renaming the tree's net instead confuses the tree builder.
set block [ord::get_db_block]
set port [$block findBTerm core_clk_out]

# the port buffer that placement put in is dropped
set old_net [$port getNet]
$port disconnect
if { $old_net != "NULL" } {
  foreach iterm [$old_net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$old_net getITerms]] == 0 } {
    odb::dbNet_destroy $old_net
  }
}

set port_net [odb::dbNet_create $block core_clk_forward]
$port connect $port_net

set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master core_clk_out_buffer]
[$buffer findITerm Y] connect $port_net
[$buffer findITerm A] connect [[[$block findInst u_pll] findITerm clk_out] getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin])) }]
set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin])) }]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
utl::info FLW 932 "core_clk_out has its own buffer at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um"

# Clock wires at the top: the resistance of M4, where the router put most of the first routed
# top's clock tree, and the capacitance that its extraction gave. A fit over the 160 clock nets
# longer than 5 um in that run's SPEF read 0.118 fF/um, against the 0.172 fF/um of the M5
# estimate (the tree's nets are routed with double spacing); with the M5 estimate the tree
# builder balanced the east lanes' port-register gates some 75 ps early on the routed top
# (runs/bfp_top_route_2.rst).
set_wire_rc -clock -resistance 2.1e-02 -capacitance 1.18e-01
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
