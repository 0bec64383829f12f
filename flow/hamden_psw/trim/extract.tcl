# extraction of the routed top for the clock trim
# The database is not written after extraction: the trim's routing session on a database saved after
# extract_parasitics in the twelfth pass found 206,988 violations 10% into its first iteration,
# as if the top had no wires, and the session on the same trim saved before extraction found 305.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_untrimmed.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_untrimmed.spef
