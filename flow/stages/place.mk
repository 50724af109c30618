# ============================================================
# place.mk
# Placement settings
# ============================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export QRM_SCRIPTS           = $(FLOW_SCRIPTS)
