# ============================================================
# break_gate.tcl
# Idle activity with clock gates forced open
# ============================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(SIM_NETLIST)
set names    $::env(ACTIVITY_NETS)
set idle     $::env(IDLE_ACTIVITY)
set broken   $::env(BROKEN_ACTIVITY)
set count    $::env(GATES)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design rivoli_qrm

set block [ord::get_db_block]

# ------------------------------------------------------------
# Gated clock nets
# ------------------------------------------------------------

# A gate held open in the netlist would also break the function, since
# its enable replaces a load enable, so the fault goes into the activity.
# The output of an open gate, and the buffers after it, toggle as the clock
# port behind the gate does. Data nets are left as they were, as when
# every flop loads the value that it holds.
proc ::plain_name {net} {
  return [string map {\\ {}} [$net getName]]
}

# Nets of a gated clock through buffers and inverters, and the flops on it.
proc ::gated_nets {net} {
  set nets  [list [plain_name $net]]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [gated_nets [$output getNet]] more loads
          lappend nets {*}$more
          incr flops $loads
        }
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      incr flops
    }
  }
  return [list $nets $flops]
}

# The clock port behind a gate's clock input.
proc ::clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[plain_name $net] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [gated_nets [[$inst findITerm GCLK] getNet]] nets flops
    lappend gates [list $nets $flops [clock_port [[$inst findITerm CLK] getNet]]]
  }
}

# ------------------------------------------------------------
# Activity
# ------------------------------------------------------------

set channel [open $names]
set nets [split [string trimright [read $channel] \n] \n]
close $channel

set channel [open $idle]
gets $channel header
set rows {}
foreach name $nets {
  gets $channel row
  set index($name) [llength $rows]
  lappend rows $row
}
close $channel

set opened 0
set flops  0
foreach gate [lrange [lsort -integer -decreasing -index 1 $gates] 0 [expr {$count - 1}]] {
  lassign $gate gated loads port
  set clock_row [lindex $rows $index($port)]
  foreach name $gated {
    lset rows $index($name) $clock_row
  }
  incr opened
  incr flops $loads
}

set channel [open $broken w]
puts $channel $header
puts $channel [join $rows \n]
close $channel

puts "BROKEN $opened of [llength $gates] clock gates forced open in the idle activity, $flops flops behind them"
