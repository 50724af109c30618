# ============================================================
# handoff.tcl
# Timing model and abstract of the routed block
# ============================================================

# One corner a session, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top.
set corner  $::env(HANDOFF_CORNER)
set output  $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $results/6_final.odb
set corner_tag [dict get {slow SS fast FF} $corner]
# the platform's releases of each cell group, as the flow reads them
set groups {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib}
foreach vt {LVT RVT SLVT} {
  foreach {group release suffix} $groups {
    read_liberty $library/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}$suffix
  }
}
foreach file [glob $library/fakeram*.lib] {
  read_liberty $file
}
read_spef $results/6_final.spef

# ------------------------------------------------------------
# Functional constraints
# ------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/rivoli_qrm_func.sdc

# The model must not carry the SDC's port driver into every arc, so the
# inputs are driven ideally here.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

write_timing_model $output/rivoli_qrm_$corner_tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/rivoli_qrm.lef
}
