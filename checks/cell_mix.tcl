# ============================================================
# cell_mix.tcl
# SLVT share and clock-gated flop share
# ============================================================

# Environment: ODB.

source [file join [file dirname [info script]] common.tcl]

set slvt_most  25.0
set gated_least 90.0

# 1 when a clock net is reached from the root through a clock gate
proc gated_net {net} {
  if {[dict exists $::gated $net]} {
    return [dict get $::gated $net]
  }
  set result 0
  set driver [net_driver $net]
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[is_clock_gate $master]} {
      set result 1
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [gated_net [$input getNet]]
        }
      }
    }
  }
  dict set ::gated $net $result
  return $result
}

run_check {slvt_share clock_gated_flops} {
  set block [load_database]

  # ----------------------------------------------------------
  # Threshold voltage mix
  # ----------------------------------------------------------

  set flavours [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    switch -regexp -- [$master getName] {
      {_SL$}  { dict incr flavours SLVT }
      {_L$}   { dict incr flavours LVT }
      {_R$}   { dict incr flavours RVT }
      default { dict incr flavours other }
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]
  if {!$cells} {
    error "no standard cells in the database"
  }
  set slvt [expr {100.0 * [dict get $flavours SLVT] / $cells}]

  puts ""
  puts [format "%-8s %s" flavour cells]
  dict for {flavour count} $flavours {
    puts [format "%-8s %d" $flavour $count]
  }
  puts ""
  figure slvt_share [format %.2f $slvt]
  verdict slvt_share [expr {$slvt <= $slvt_most}] \
    [format "%.2f%% SLVT, %d of %d standard cells, at most %.0f%%" $slvt [dict get $flavours SLVT] $cells $slvt_most]

  # ----------------------------------------------------------
  # Flops behind clock gates
  # ----------------------------------------------------------

  set ::gated [dict create]
  set flops 0
  set ungated {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    incr flops
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL" || ![gated_net [$pin getNet]]} {
      lappend ungated [plain_name [$inst getName]]
    }
  }
  if {!$flops} {
    error "no flops in the database"
  }
  set gated_count [expr {$flops - [llength $ungated]}]
  set share [expr {100.0 * $gated_count / $flops}]

  # ungated flops by their module path
  set groups [dict create]
  foreach name $ungated {
    dict incr groups [file dirname $name]
  }
  puts ""
  puts [format "%-8s %s" ungated module]
  foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "%-8d %s" $count $module]
  }
  puts ""
  figure clock_gated_flops [format %.2f $share]
  verdict clock_gated_flops [expr {$share >= $gated_least}] \
    [format "%.2f%% of flops behind a clock gate, %d of %d, at least %.0f%%" $share $gated_count $flops $gated_least]
}
