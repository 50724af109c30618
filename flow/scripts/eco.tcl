# ============================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(QRM_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------

proc ::extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

extract_and_read 5_4_eco_before
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
source $::env(QRM_SCRIPTS)/clock_slew.tcl
repair_timing_helper -setup
repair_timing_helper -hold
source $::env(QRM_SCRIPTS)/hold_chains.tcl
detailed_placement

# Every net of a new, moved or resized cell loses its wires, so that the
# router joins it again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]
      && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO: $touched wired nets touched"
global_route -end_incremental

# ------------------------------------------------------------
# Routing, fill and supplies
# ------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_read 5_4_eco
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
