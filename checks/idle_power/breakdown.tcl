# ============================================================
# breakdown.tcl
# Idle standard-cell power by group of cells (a report, not a check)
# ============================================================

# Takes the same environment as power.tcl (make idle-power-analysis sets
# it), reads the libraries, database, SDC and parasitics as power.tcl does,
# annotates the idle activity, and sums the power of each group of cells:
# the tree builder's buffers (clkbuf_), its delay buffers (delaybuf_), the
# tree stage's slow cells in their chains (balance_delay_), the SRAM chain
# cells moved ahead of their gates (enable_delay_), the port register gate
# buffers (port_clock_), the AXI balance buffers, the clock gates, the
# flops, the SRAM clock taps and everything else. It writes a report of each group
# into POWER_REPORTS.

set script [file join [file dirname [info script]] power.tcl]
set channel [open $script]
set body [read $channel]
close $channel
# Everything of power.tcl up to its first POWER line: the reading steps and
# the annotate proc.
set cut [string first {puts "POWER TT corner} $body]
if {$cut < 0} {
  error "breakdown: power.tcl has no 'POWER TT corner' line to stop at"
}
eval [string range $body 0 [expr {$cut - 1}]]
annotate $names $idle

array set members {}
foreach inst [get_cells *] {
  # A cell of the tree can sit in a module, and its own name can carry a
  # clock net's path, so the name is taken from the first known prefix.
  set name [get_full_name $inst]
  regexp {(?:^|/)((?:clkbuf|delaybuf|balance_delay|enable_delay|port_clock|axi_balance|sram_clock|sram_drive)_.*)$} $name -> name
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    continue
  } elseif {[regexp {^delaybuf_} $name]} {
    set group delay_buffers
  } elseif {[regexp {^balance_delay_} $name]} {
    set group balance_delays
  } elseif {[regexp {^enable_delay_} $name]} {
    set group enable_delays
  } elseif {[regexp {^port_clock_} $name]} {
    set group port_delays
  } elseif {[regexp {^clkbuf_.*gated} $name]} {
    set group tree_behind_gates
  } elseif {[regexp {^clkbuf_leaf_} $name]} {
    set group tree_leaves
  } elseif {[regexp {^clkbuf_} $name]} {
    set group tree_trunk
  } elseif {[regexp {^axi_balance} $name]} {
    set group axi_balance
  } elseif {[regexp {^sram_(clock|drive)_} $name]} {
    set group sram_taps
  } elseif {[string match ICG* $master]} {
    set group clock_gates
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set group flops
  } else {
    set group other
  }
  lappend members($group) $inst
}

set sum 0.0
foreach group [lsort [array names members]] {
  set report $reports/breakdown_$group.txt
  report_power -instances $members($group) -digits 8 > $report
  set total 0.0
  set rows 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\S+\s*$} $line -> internal switching leakage power]} {
      set total [expr {$total + $power}]
      incr rows
    }
  }
  close $channel
  if {$rows != [llength $members($group)]} {
    error "breakdown: $report has $rows rows for [llength $members($group)] cells"
  }
  set sum [expr {$sum + $total}]
  puts [format "IDLE %-18s %7d cells %8.4f mW" $group $rows [expr {$total * 1000.0}]]
}
puts [format "IDLE %-18s %7s       %8.4f mW" total "" [expr {$sum * 1000.0}]]
