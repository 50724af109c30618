# ============================================================
# place_post.tcl
# Setup repair and lane-feeder cloning after placement
# ============================================================

# Repair works here on placement parasitics, so that the clock tree starts
# from a design that nearly meets setup.
estimate_parasitics -placement
repair_timing_helper -setup

# The group registers that feed every lane are cloned by the location of
# their loads, then everything is legalized again.
source $::env(QRM_SCRIPTS)/clone_lane_drivers.tcl
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
