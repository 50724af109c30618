# ============================================================
# cts_pre.tcl
# SRAM clock gates and clock wire model before the tree
# ============================================================

# ------------------------------------------------------------
# Clock wire model
# ------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, while the tree is routed
# on M4 and above (19 to 20 ohm/um). M5 is closer for the builder.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops next to them. Each SRAM is clocked through a gate of its own
# that its access enable opens (the RTL's SRAM wrapper). The gate leaves the
# clock tree here, with the macro's clock pin off the gate's output, and the
# post-tree hook hangs the gate on the register tree of the same net, at a
# point early enough for the macro to be clocked with the registers around
# it.
set sram_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate_net  [$clock_pin getNet]
  set gate ""
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$gate_net getITerms]] != 2} {
    utl::error FLW 931 "SRAM [$inst getName] is not clocked by a gate of its own"
  }
  # kept in the database, so that the post-tree steps can also start from
  # a saved tree
  set gate_clock [[$gate findITerm CLK] getNet]
  odb::dbStringProperty_create $inst sram_clock [list [$gate getName] [$gate_clock getName]]
  $clock_pin disconnect
  [$gate findITerm CLK] disconnect
  incr sram_gates
}
if {$sram_gates != 9} {
  utl::error FLW 932 "$sram_gates SRAM clock gates found, where the block has 9 SRAMs"
}
puts "Clock gates of $sram_gates SRAMs taken off the tree"
