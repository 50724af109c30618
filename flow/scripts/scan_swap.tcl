# ============================================================
# scan_swap.tcl
# Scan flops in place of plain flops
# ============================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------
# Reset synchronizers
# ------------------------------------------------------------

# The two stages behind each reset port stay plain flops, so that no chain
# passes through a synchronizer. Buffers and inverters on the way are followed.
proc ::flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet]]
        }
      }
    }
  }
  return $flops
}

set synchronizers {}
foreach port {rst_n s_axi_aresetn} {
  foreach first [flops_behind [[$block findBTerm $port] getNet]] {
    lappend synchronizers [$first getName]
    foreach second [flops_behind [[$first findITerm QN] getNet]] {
      lappend synchronizers [$second getName]
    }
  }
}

# ------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------

# ASAP7 has no scan_replace that works, and swapMaster refuses a master with
# more pins, so each flop is built again as SDFH under its own name. SDFH has
# only QN, like the DFFHQN that synthesis maps to.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {$name in $synchronizers} {
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop   [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# ------------------------------------------------------------
# Clock gates held open
# ------------------------------------------------------------

# Synthesis can prove an inferred gate's enable constant after the gate is
# placed, and then ties ENA high. The timer passes no clock through such a
# gate, so its registers would be left out of the tree and untimed. They
# move to the gate's clock input, and the gate goes.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set bypassed 0
foreach inst $gates {
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    continue
  }
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || ![string match TIEHI* [[$tie getMaster] getName]]} {
    continue
  }

  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $clock
  }
  set low [[$inst findITerm SE] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  foreach net [list $enable $low] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  incr bypassed
}

# ------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------

# Gates inferred in synthesis have SE tied low. Joined to scan_en, they pass
# the clock to every flop in shift.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie    [$enable getNet]
  if {$tie eq $scan_en} {
    continue
  }
  $enable disconnect
  $enable connect $scan_en
  incr joined
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}

# ------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]] && [$inst getName] ni $synchronizers} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 911 "flops left without scan: [join [lrange $plain 0 9] {, }]"
}

utl::info FLW 912 "scan: $swapped flops swapped, [llength $synchronizers] synchronizer flops kept, $joined clock gates joined to scan_en, $bypassed gates held open removed"

# ------------------------------------------------------------
# Clock gating depth
# ------------------------------------------------------------

source [file join [file dirname [info script]] gate_depth.tcl]
