# Hold repair in mode scan on the clock tree stage's database

# The flow's own repairs read the functional constraints only. In mode scan the core clock
# comes from the scan_clk pin through the PLL's bypass arc, which lengthens the latency that
# the input budgets' derate acts on, and release 1.0's sign-off read its worst hold there.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires as flow/bfp_top/pre_cts.tcl estimates them
set_wire_rc -clock -resistance 2.1e-02 -capacitance 1.18e-01

# The budgets take their reference registers from the arrivals when the SDC is read, so the
# parasitics come first, as sign-off reads them. A second reading of the SDC took a station 1
# register as the fabric reference, at the edge of the fabric arrivals.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(BFP_SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -min -digits 1
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
