# ============================================================
# final_pre.tcl
# Resistance of the top straps before the final report
# ============================================================

# Sheet values of the extraction rules for M8 and M9, which the platform
# leaves out of its layer table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
