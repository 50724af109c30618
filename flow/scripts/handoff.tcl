# ============================================================
# handoff.tcl
# Liberty model of the routed block, one corner and mode
# ============================================================

# One corner a session, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top.
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set output  $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)

if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "no view for corner $corner and mode $mode"
}

# ------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------

source [file join [file dirname [info script]] handoff_load.tcl]

# ------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------

# The driving cell and the port loads of the SDC are skipped. The writer
# would count the clock port's driving cell into every arc, and it adds
# each output's load to its table a second time. set_drive 0 alone does
# not override a driving cell.
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} {}
}

set ::clock_tree_built 1
read_sdc constraints/rivoli_qrm_$mode.sdc

foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}
set_drive 0 [all_inputs]

# ------------------------------------------------------------
# Model
# ------------------------------------------------------------

write_timing_model -library_name rivoli_qrm_${mode}_$corner -cell_name rivoli_qrm \
  $output/rivoli_qrm_${mode}_$corner.lib
