# ============================================================
# clock_tree.tcl
# Clock insertion delay, skew and utilization
# ============================================================

# Environment: ODB, optional SPEF, CORNER (SS or FF, one corner a session).

source [file join [file dirname [info script]] common.tcl]

set utilization_most 70.0

run_check {clock_tree utilization} {
  set corner SS
  if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
  }
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  set block [load_database]

  # ----------------------------------------------------------
  # Utilization
  # ----------------------------------------------------------

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_standard_cell $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0 || $cell_area <= 0} {
    error "no core area or no standard cells"
  }
  set utilization      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  puts ""
  puts [format "core %.0f um2, standard cells %.0f um2, macros %.0f um2" \
          [expr {$core_area / $square}] [expr {$cell_area / $square}] [expr {$macro_area / $square}]]

  # ----------------------------------------------------------
  # Insertion delay and skew
  # ----------------------------------------------------------

  set built [clock_tree_built $block]
  figure utilization [format %.2f $utilization]
  figure utilization_free [format %.2f $free_utilization]
  verdict utilization [expr {$utilization <= $utilization_most}] \
    [format "%.2f%% of the core with macros, %.2f%% of the core outside macros, at most %.0f%%" \
      $utilization $free_utilization $utilization_most]
  if {!$built} {
    verdict clock_tree 0 "no clock tree in the database, no register clock pin is driven by a clock buffer"
    return
  }

  load_timing $block $corner
  set suffix [string tolower $corner]

  # Each register's latency is the late arrival of its clock's rising edge
  # at its clock pin. Skew is taken within that one analysis, so the timing
  # derates add no skew of their own. SRAM clock pins are left out.
  set rows {}
  set empty {}
  set untimed 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend latencies $arrival
      } else {
        incr untimed
      }
    }
    if {![llength $latencies]} {
      lappend empty $name
      continue
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most  [tcl::mathfunc::max {*}$latencies]
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend rows [list $name [llength $latencies] $least $mean $most [expr {$most - $least}]]
  }

  puts ""
  puts "Clock latency to register clock pins at $corner, ps"
  puts ""
  puts [format "%-12s %7s %8s %8s %8s %8s" clock sinks min mean max skew]
  foreach row $rows {
    puts [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  puts ""
  if {$untimed} {
    puts "note: $untimed register clock pins have no clock arrival (a clock gate held by a constant) and are left out"
  }

  foreach row $rows {
    lassign $row name sinks least mean most skew
    figure clock_insertion_${name}_$suffix [format %.1f $mean]
    figure clock_skew_${name}_$suffix [format %.1f $skew]
  }
  if {[llength $empty] || ![llength $rows]} {
    verdict clock_tree 0 "no register sinks on clock [join $empty {, }]"
  } else {
    verdict clock_tree 1 "[llength $rows] clocks measured at $corner"
  }
}
