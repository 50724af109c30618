# ============================================================
# lane_fanout.tcl
# Loads of the flops that feed the requantizer lanes
# ============================================================

# Environment: ODB.

source [file join [file dirname [info script]] common.tcl]

set load_limit 24

run_check lane_fanout {
  set block [load_database]

  # ----------------------------------------------------------
  # Flops outside the lanes with a lane input among their leaves
  # ----------------------------------------------------------

  # Scan inputs do not make a flop a lane feeder, because the chain order
  # is free. They still count as loads. The reset synchronizers are left
  # out, because a synchronizer stage may feed only its own next stage and
  # so cannot be cloned. Their loads are listed apart.
  set synchronizers [synchronizer_stages $block]
  set rows {}
  set resets {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]] || [lane_of [$inst getName]] >= 0} {
      continue
    }
    set leaves {}
    foreach net [output_nets $inst] {
      lappend leaves {*}[net_leaves $net]
    }
    set lane_loads 0
    foreach leaf $leaves {
      set pin [lindex $leaf 0]
      if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] ni {SI SE}
          && [lane_of [[$pin getInst] getName]] >= 0} {
        incr lane_loads
      }
    }
    if {!$lane_loads} {
      continue
    }
    set row [list [plain_name [$inst getName]] [llength $leaves] $lane_loads]
    if {$inst in $synchronizers} {
      lappend resets $row
    } else {
      lappend rows $row
    }
  }
  if {![llength $rows]} {
    error "no flop outside the lanes drives a lane input"
  }

  # ----------------------------------------------------------
  # Report
  # ----------------------------------------------------------

  set rows [lsort -index 0 $rows]
  set rows [lsort -integer -decreasing -index 1 $rows]
  set over {}
  puts ""
  puts [format "%-7s %-9s %s" loads "in lanes" flop]
  foreach row $rows {
    lassign $row name loads lane_loads
    puts [format "%-7d %-9d %s" $loads $lane_loads $name]
    if {$loads > $load_limit} {
      lappend over $name
    }
  }
  foreach row $resets {
    lassign $row name loads lane_loads
    puts [format "%-7d %-9d %s (reset synchronizer, not counted)" $loads $lane_loads $name]
  }
  puts ""

  set worst [lindex $rows 0]
  figure lane_fanout [lindex $worst 1]
  verdict lane_fanout [expr {![llength $over]}] \
    "[llength $rows] flops feed the lanes, worst [lindex $worst 1] loads ([lindex $worst 0]),\
     [llength $over] over $load_limit[expr {[llength $over] ? ": [join [lrange $over 0 4] {, }]" : ""}]"
}
