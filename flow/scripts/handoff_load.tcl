# ============================================================
# handoff_load.tcl
# Libraries, routed database and parasitics of one corner
# ============================================================

# Sourced with corner, output and results set.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the platform's releases of each cell group, as the flow reads them
set groups {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib}
foreach vt {LVT RVT SLVT} {
  foreach {group release suffix} $groups {
    read_liberty $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}$suffix
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_256x32.lib

read_db $results/6_final.odb
read_spef $output/rivoli_qrm_$corner.spef
