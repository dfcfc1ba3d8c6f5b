# Extraction in a session of its own, for the timing ECO (flow/common/eco.tcl): OpenRCX
# rewrites the wires of the database it extracts, so that database is never written again.
read_db $::env(BFP_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BFP_EXTRACT_SPEF)
