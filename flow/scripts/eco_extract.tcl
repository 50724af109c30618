# ============================================================
# eco_extract.tcl
# Parasitics of the routed database for the ECO
# ============================================================

# Extraction runs in a session of its own: extract_parasitics drops the
# router's patch shapes from the wires in memory, and a database routed
# on after it lost its patches and broke the routing rules.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
