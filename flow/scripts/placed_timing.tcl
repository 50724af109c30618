# ============================================================
# placed_timing.tcl
# Setup timing of the placed block before and after repair
# ============================================================

read_db $::env(PLACED_ODB)
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*.lib*] {
  if {[string match *SRAM* $library] || [string match *FAKE* $library]} {
    continue
  }
  read_liberty $library
}
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib] {
  read_liberty $library
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/rivoli_qrm_flow.sdc
estimate_parasitics -placement

# before repair
report_worst_slack -max
report_tns

# after repair
repair_timing -setup -skip_pin_swap
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
write_db $::env(REPAIRED_ODB)
