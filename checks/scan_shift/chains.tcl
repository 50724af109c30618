# ============================================================
# chains.tcl
# Scan chains traced through the gate-level netlist
# ============================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(SIM_NETLIST)
set table    $::env(CHAIN_TABLE)

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design rivoli_qrm

set block [ord::get_db_block]

# ------------------------------------------------------------
# Tracing
# ------------------------------------------------------------

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the parity of the inverters passed. Functional loads,
# output ports among them, end the search.
proc ::scan_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master] || [regexp {^(INV|CKINV)} $master]} {
      set flip [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inverted]
    }
  }
  return $loads
}

# The clock port behind a clock pin, through buffers, inverters and the
# clock input of each gate.
proc ::clock_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $master
    }
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return "unresolved"
}

# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

set output  [open $table w]
set stitched 0
set broken   0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parity 0
  set fault  ""
  set clocks {}
  array unset seen

  while {$fault eq ""} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set fault "ends at $object"
      }
      break
    }
    if {[info exists seen($object)]} {
      set fault "loops back at [$object getName]"
      break
    }
    set seen($object) 1
    incr length
    set parity [expr {$parity ^ 1}]
    set clock_net [[$object findITerm CLK] getNet]
    set clocks [lsort -unique [concat $clocks [clock_root $clock_net]]]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "[$object getName] has no QN net"
    }
  }

  if {$fault eq "" && [llength $clocks] != 1} {
    set fault "mixes clocks [join $clocks {, }]"
  }
  if {$fault eq ""} {
    incr stitched $length
    puts $output "$chain $length $parity [lindex $clocks 0]"
    puts "CHAIN $chain $length flops, [expr {$parity ? {inverting} : {not inverting}}], clock [lindex $clocks 0]"
  } else {
    incr broken
    puts $output "$chain 0 0 none"
    puts "CHAIN $chain broken: $fault"
  }
}
close $output

puts "CHAINS $chains chains, $broken broken, $stitched of $scan_flops scan flops stitched"
if {$chains == 0 || $broken > 0 || $stitched != $scan_flops} {
  puts "FAIL scan_shift tracing: $chains chains, $broken broken, [expr {$scan_flops - $stitched}] scan flops on no chain"
  exit 1
}
