# ============================================================
# cts_pre.tcl
# SRAM clock pins and clock wire model before the tree
# ============================================================

# ------------------------------------------------------------
# Clock wire model
# ------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, while the tree is routed
# on M4 and above (19 to 20 ohm/um). M5 is closer for the builder.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops next to them. Each SRAM clock pin leaves its net here and joins
# the register tree of that same net after the tree is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  lappend ::sram_clock_nets [list [$inst getName] [$clock_net getName]]
  $clock_pin disconnect
}
puts "Clock pins of [llength $::sram_clock_nets] SRAMs taken off their nets"
