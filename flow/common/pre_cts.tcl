# Clock wires estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

source $::env(COMMON_FLOW_DIR)/sram_clock.tcl
