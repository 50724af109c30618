# ============================================================
# stage_balance.tcl
# Spread of the requantizer lane stage delays at SS
# ============================================================

# Environment: ODB, optional SPEF.

source [file join [file dirname [info script]] common.tcl]

set balance_share 0.20

# Stage of a lane register from its name inside the lane: <signal>_<k> is
# stage k, out_level closes the last stage (-1), others are control (-2).
proc register_stage {local} {
  if {![regexp {^([A-Za-z][A-Za-z0-9_]*)} $local -> base]} {
    return -2
  }
  regsub {_reg$} $base {} base
  if {$base eq "out_level"} {
    return -1
  }
  if {[regexp {^[A-Za-z][A-Za-z0-9_]*_(\d+)$} $base -> stage]} {
    return [scan $stage %d]
  }
  return -2
}

run_check stage_balance {
  set block [load_database]
  load_timing $block SS
  set period [get_property [get_clocks clk] period]
  set limit  [expr {$balance_share * $period}]

  # ----------------------------------------------------------
  # Lane registers by stage
  # ----------------------------------------------------------

  set stage_pins [dict create]
  set output_pins {}
  set control 0
  set last 0
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[lane_of $name] < 0} {
      continue
    }
    regexp {\.u_lane[./](.*)$} $name -> local
    set stage [register_stage $local]
    if {$stage == -2 || [string match */* $local]} {
      incr control
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} {
      error "lane register $name has no D pin"
    }
    if {$stage == -1} {
      lappend output_pins $pin
    } else {
      dict lappend stage_pins $stage $pin
      set last [expr {max($last, $stage)}]
    }
  }
  if {![llength $output_pins]} {
    error "no out_level register found in the lanes"
  }
  set latency [expr {$last + 1}]
  dict set stage_pins $latency $output_pins
  for {set stage 1} {$stage <= $latency} {incr stage} {
    if {![dict exists $stage_pins $stage]} {
      error "no register of stage $stage found in the lanes"
    }
  }

  # ----------------------------------------------------------
  # Worst path delay into each stage
  # ----------------------------------------------------------

  # A stage's delay is the data arrival at a register's D pin less the
  # capture clock's arrival at that register, both as the setup check sees
  # them. Every stage is measured the same way, so none gains or loses from
  # its place in the clock tree. Both edges of every endpoint are searched.
  set rows {}
  set lane_worst [dict create]
  set lanes {}
  set untimed 0
  for {set stage 1} {$stage <= $latency} {incr stage} {
    set pins [dict get $stage_pins $stage]
    set ends [find_timing_paths -to $pins -path_delay max \
                -group_path_count [expr {2 * [llength $pins]}] \
                -endpoint_path_count 2 -unique_edges_to_endpoint]
    set timed [dict create]
    set worst ""
    foreach end $ends {
      set delay    [expr {1e12 * ([$end data_arrival_time] - [$end target_clk_delay])}]
      set endpoint [get_full_name [get_property $end endpoint]]
      set lane     [lane_of $endpoint]
      dict set timed $endpoint 1
      if {$lane ni $lanes} {
        lappend lanes $lane
      }
      if {![dict exists $lane_worst $stage,$lane] || $delay > [dict get $lane_worst $stage,$lane]} {
        dict set lane_worst $stage,$lane $delay
      }
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $lane $endpoint [get_full_name [get_property $end startpoint]]]
      }
    }
    incr untimed [expr {[llength $pins] - [dict size $timed]}]
    if {$worst eq ""} {
      error "no timed path into stage $stage"
    }
    lappend rows [list $stage [llength $pins] {*}$worst]
  }
  set lanes [lsort -integer $lanes]

  # ----------------------------------------------------------
  # Report
  # ----------------------------------------------------------

  puts ""
  puts [format "Lane stages at SS, %d lanes, L = %d, clock clk %.1f ps" [llength $lanes] $latency $period]
  puts ""
  puts [format "%-6s %-10s %-9s %-5s %s" stage registers "worst ps" lane "endpoint / startpoint"]
  foreach row $rows {
    lassign $row stage count delay lane endpoint startpoint
    puts [format "%-6d %-10d %-9.1f %-5d %s" $stage $count $delay $lane $endpoint]
    puts "[string repeat { } 29]from $startpoint"
  }

  puts ""
  set header [format "%-6s" stage]
  foreach lane $lanes {
    append header [format " %9s" "lane $lane"]
  }
  puts $header
  for {set stage 1} {$stage <= $latency} {incr stage} {
    set line [format "%-6d" $stage]
    foreach lane $lanes {
      if {[dict exists $lane_worst $stage,$lane]} {
        append line [format " %9.1f" [dict get $lane_worst $stage,$lane]]
      } else {
        append line [format " %9s" -]
      }
    }
    puts $line
  }
  puts ""
  if {$control} {
    puts "note: $control lane registers outside the stage naming (beat tracking) not measured"
  }
  if {$untimed} {
    puts "note: $untimed stage registers without a timed path"
  }

  set ordered [lsort -real -index 2 $rows]
  set earliest [lindex $ordered 0]
  set latest   [lindex $ordered end]
  set spread   [expr {[lindex $latest 2] - [lindex $earliest 2]}]
  figure stage_balance [format %.1f $spread]
  verdict stage_balance [expr {$spread < $limit}] \
    [format "spread %.1f ps against %.1f ps, stage %d at %.1f ps, stage %d at %.1f ps" \
      $spread $limit [lindex $latest 0] [lindex $latest 2] [lindex $earliest 0] [lindex $earliest 2]]
}
