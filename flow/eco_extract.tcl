# Extraction of the routed database for the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

# Extract in a process of its own
# extract_parasitics puts every wire in path order and drops the router's
# patch shapes, so this database is never written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco_before.spef
