# ============================================================
# break_reset.tcl
# Netlist copy with one output flop left without reset
# ============================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(SIM_NETLIST)
set broken   $::env(BROKEN_NETLIST)
set port     $::env(PORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design rivoli_qrm

set block [ord::get_db_block]

# ------------------------------------------------------------
# Output flop
# ------------------------------------------------------------

# The flop behind the port, through buffers and inverters.
set net [[$block findBTerm $port] getNet]
set flop ""
for {set step 0} {$step < 20 && $flop eq ""} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "$port has no driving cell"
  }
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isSequential]} {
    set flop $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "$port is driven by $master, not by a flop"
  }
}

# ------------------------------------------------------------
# Fault
# ------------------------------------------------------------

# The flop's D takes its own output in place of the logic that holds the
# reset. It then toggles from its start value, which stays unknown.
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "BROKEN [$flop getName] behind $port loads its own output"

write_verilog $broken
