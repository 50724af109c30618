# ============================================================
# handoff_extract.tcl
# Extracted parasitics of the routed block per corner
# ============================================================

# This session never writes a database: extract_parasitics drops the
# router's patch shapes from the wires in memory.
set output  $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
set rules   $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

read_db $results/6_final.odb

# The flow sets the cut resistances from the platform's RC settings when
# it loads a design, and extraction reads them from the database.
if {[[[ord::get_db_tech] findLayer V1] getResistance] == 0} {
  error "the database has no via resistance"
}

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------

# The kit's rules hold one RC model (index 0), so both corners are written
# from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

foreach corner {SS FF} {
  write_spef $output/rivoli_qrm_$corner.spef
}
