# ============================================================
# handoff_load.tcl
# Libraries, routed database and parasitics of one corner
# ============================================================

# Sourced with corner, output and results set.
source [file join [file dirname [info script]] gate_arcs.tcl]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The shift models hold scan_en at 1, so the sequential libraries are read
# with unconditional clock gate arcs (gate_arcs.tcl), in both modes.
set gate_libraries [file join [file dirname $output] handoff-liberty]
file mkdir $gate_libraries

# the platform's releases of each cell group, as the flow reads them
set groups {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib}
foreach vt {LVT RVT SLVT} {
  foreach {group release suffix} $groups {
    set path $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}$suffix
    if {$group eq "SEQ"} {
      set path [unconditional_gate_arcs $path $gate_libraries]
    }
    read_liberty $path
  }
}
read_liberty $library/fakeram_256x64.lib
read_liberty $library/fakeram7_256x32.lib

read_db $results/6_final.odb
read_spef $output/rivoli_qrm_$corner.spef
