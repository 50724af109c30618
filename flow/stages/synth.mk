# ============================================================
# synth.mk
# Synthesis settings
# ============================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth.tcl

# Every module is kept, so that cells carry their module's name into the
# stage-balance and fanout measurements.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders are left to ABC instead of the platform's full-adder map. ABC maps
# for area alone: delay-driven mapping gave 122,000 logic cells at four
# lanes, more than the size limit, and the lanes are cut for this mapping.
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export QRM_ABC_SCRIPT          = $(FLOW_SCRIPTS)/abc_area.script

# Enables shared by fewer flops stay as multiplexers.
export CLOCK_GATE_MIN_FLOPS    = 4
