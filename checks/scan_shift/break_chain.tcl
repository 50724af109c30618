# ============================================================
# break_chain.tcl
# Netlist copy with one scan chain broken
# ============================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(SIM_NETLIST)
set broken   $::env(BROKEN_NETLIST)
set fault    $::env(FAULT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design rivoli_qrm

set block [ord::get_db_block]

# ------------------------------------------------------------
# Victim
# ------------------------------------------------------------

# The first scan flop by name whose scan input comes straight from the
# output of another scan flop.
set victim ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    continue
  }
  foreach iterm [$scan_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]]} {
      set victim      $inst
      set predecessor $driver
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "no scan flop fed by another scan flop"
}

# ------------------------------------------------------------
# Fault
# ------------------------------------------------------------

# skip: the victim takes its predecessor's scan input, so the predecessor
# drops out of the chain. enable: the victim's scan enable is tied low, so
# it loads D in shift.
switch $fault {
  skip {
    set scan_in [$victim findITerm SI]
    $scan_in disconnect
    $scan_in connect [[$predecessor findITerm SI] getNet]
    puts "BROKEN [$victim getName] takes the scan input of [$predecessor getName]"
  }
  enable {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] broken_scan_enable_tie]
    set low [odb::dbNet_create $block broken_scan_enable]
    [$tie findITerm L] connect $low
    set enable [$victim findITerm SE]
    $enable disconnect
    $enable connect $low
    puts "BROKEN [$victim getName] has its scan enable tied low"
  }
  default {
    error "unknown fault $fault"
  }
}

write_verilog $broken
