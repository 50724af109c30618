# ============================================================
# gate_depth.tcl
# One level of clock gating for every flop
# ============================================================

# Synthesis infers a clock gate for each register enable, also behind the
# gates that the RTL places on whole units, so flops sat behind up to three
# gates. The tree builder then delayed every shallower branch to the deepest
# one: run4's tree had 470 to 540 ps of insertion delay, with up to 23
# delay buffers on the ungated branch. Each gate behind another gate here
# takes the outer gate's clock and the AND of both enables. The flops see
# the same edges, because both enables are registered on the same clock
# and stable when its latch closes.

set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

proc ::clock_gate_driver {gate} {
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# ------------------------------------------------------------
# Gates behind gates
# ------------------------------------------------------------

# Outer gates are moved first, so a gate three deep needs two rounds.
set moved 0
for {set round 0} {$round < 4} {incr round} {
  set nested {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_gate_driver $inst] ne ""
        && [clock_gate_driver [clock_gate_driver $inst]] eq ""} {
      lappend nested $inst
    }
  }
  if {![llength $nested]} {
    break
  }
  foreach gate $nested {
    set outer [clock_gate_driver $gate]
    set name  [$gate getName]

    set joint [odb::dbNet_create $block ${name}_joint_enable]
    set both  [odb::dbInst_create $block $and_master ${name}_joint_and]
    [$both findITerm A] connect [[$outer findITerm ENA] getNet]
    [$both findITerm B] connect [[$gate findITerm ENA] getNet]
    [$both findITerm Y] connect $joint
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $joint

    set root [[$outer findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $root
    incr moved
  }
}

# ------------------------------------------------------------
# Outer gates left without loads
# ------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

set deepest 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_gate_driver $inst] ne ""} {
    incr deepest
  }
}
if {$deepest} {
  utl::error FLW 914 "$deepest clock gates still behind another gate"
}
utl::info FLW 913 "clock gating: $moved gates moved to the root clock with a joint enable, $removed outer gates without loads removed"
