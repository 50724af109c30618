# ============================================================
# cts_post.tcl
# SRAM clocks, AXI tree balance and repair after the tree
# ============================================================

set block [ord::get_db_block]

# ------------------------------------------------------------
# Timing with the tree built
# ------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival, so
# the SDC is read again now that the tree sets those arrivals. The wires are
# estimated first: chosen without them, the reference register of run4 sat
# 20 ps off the mean of the extracted tree.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(QRM_FLOW_SDC)

# ------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------

# slow-corner latency of every register clock pin, in ps, by clock
proc ::slow_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set found $clock [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

proc ::pin_latency {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    return [expr {[dict get $corners slow] * 1e12}]
  }
  error "no clock arrives at $pin_name"
}

proc ::mean {values} {
  if {![llength $values]} {
    error "mean of nothing"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Adds count buffers in series ahead of the load pins.
proc ::delay_loads {loads count cell prefix location} {
  global delay_serial
  for {set step 0} {$step < $count} {incr step} {
    incr delay_serial
    insert_buffer -buffer_cell $cell -location $location -load_pins $loads \
      -buffer_name ${prefix}_$delay_serial -net_name ${prefix}_net_$delay_serial
  }
}

# input pins on the net of a port
proc ::port_loads {port_name} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

set delay_serial 0
set delay_cell   BUFx4f_ASAP7_75t_L

# ------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------

# Each SRAM is clocked with the mean of the registers within 40 um of its
# clock pin, so that its inputs keep their setup time and its outputs their
# hold time. Its clock pin, off the tree since the hook before it, takes the
# nearest net of its own clock's tree whose driver is at least 40 ps earlier
# than that, and buffers make up the rest.
proc ::tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $current
    foreach load [$current getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# location and slow-corner latency of a net's driver
proc ::driver_timing {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return [list $x $y [pin_latency $name]]
    }
  }
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  return [list [$box xMin] [$box yMin] 0.0]
}

set units  [$block getDbUnitsPerMicron]
# The flow sources this hook inside a procedure, so what sram_target reads
# lives in the global namespace.
set ::radius [expr {40 * $units}]
set ::register_places {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend ::register_places [list $x $y [expr {[dict get $corners slow] * 1e12}]]
  }
}

proc ::sram_target {inst} {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set around {}
  foreach place $::register_places {
    lassign $place x y latency
    if {abs($x - $pin_x) + abs($y - $pin_y) < $::radius} {
      lappend around $latency
    }
  }
  return [list [mean $around] [llength $around]]
}

# SRAMs behind a clock gate get a copy of the gate beside them, tapped
# early enough on the clock tree. The gate itself sits among its flops and
# drives their tree, and in run5 the QP maps' long wires on its output made
# them 66 and 148 ps late and slowed its flops too.
set gated {}
foreach entry $::sram_clock_nets {
  lassign $entry inst_name net_name
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gated [[$iterm getInst] getName] $inst_name
    }
  }
}
set root_nets [tree_nets [[$block findBTerm clk] getNet]]
dict for {gate_name srams} $gated {
  set gate   [$block findInst $gate_name]
  set copy   [odb::dbInst_create $block [$gate getMaster] ${gate_name}_sram]
  set output [odb::dbNet_create $block ${gate_name}_sram_clk]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $output

  set x 0
  set y 0
  set targets {}
  foreach sram $srams {
    set pin [[$block findInst $sram] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $pin connect $output
    lappend targets [lindex [sram_target [$block findInst $sram]] 0]
  }
  set x [expr {$x / [llength $srams]}]
  set y [expr {$y / [llength $srams]}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
  estimate_parasitics -placement
  set delay  [expr {[pin_latency "[lindex $srams 0]/clk"] - [pin_latency "[$copy getName]/CLK"]}]
  set wanted [expr {[tcl::mathfunc::min {*}$targets] - $delay - 40.0}]

  set best ""
  set best_distance 1e30
  foreach net $root_nets {
    lassign [driver_timing $net] net_x net_y latency
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$latency < $wanted && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $best
  }
  foreach sram $srams {
    [[$block findInst $sram] findITerm clk] disconnect
  }
  set ::sram_clock_nets [lmap entry $::sram_clock_nets {
    expr {[lindex $entry 0] in $srams ? [list [lindex $entry 0] [$output getName]] : $entry}
  }]
  puts [format "SRAM gate %s copied for %d SRAMs, %.1f ps to them, clock input on %s" \
    $gate_name [llength $srams] $delay [[[$copy findITerm CLK] getNet] getName]]
}

foreach entry $::sram_clock_nets {
  lassign $entry inst_name net_name
  set inst      [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set pin_name  "$inst_name/clk"
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [sram_target $inst] target register_count

  set best ""
  set best_distance 1e30
  foreach net [tree_nets [$block findNet $net_name]] {
    lassign [driver_timing $net] x y latency
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$latency < $target - 40.0 && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # with no net early enough, the earliest one
  if {$best eq ""} {
    set earliest 1e30
    foreach net [tree_nets [$block findNet $net_name]] {
      set latency [lindex [driver_timing $net] 2]
      if {$latency < $earliest} {
        set best $net
        set earliest $latency
      }
    }
  }
  $clock_pin connect $best

  # the pins face west in R0 and east in MY
  set side [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
  set outside [list [expr {$pin_x / double($units) + $side}] [expr {$pin_y / double($units)}]]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latency [pin_latency $pin_name]
    set count [expr {int(($target - $latency) / 16.0)}]
    puts [format "SRAM %-40s on %-32s latency %.1f ps, %d registers around at %.1f ps" \
      $inst_name [[$clock_pin getNet] getName] $latency $register_count $target]
    if {$count < 1} {
      break
    }
    delay_loads [get_pins $pin_name] $count $delay_cell sram_clock $outside
  }
}

# ------------------------------------------------------------
# Port register branches
# ------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival. On run6's routed database the level buffer's two
# gates in the output stage sat about 70 ps ahead of the other gates, so
# its port registers were the earliest (44.65 ps allowed, 42.6 ps read),
# and the level_ready input paths into them missed setup by 11 ps. The
# builder leaves such branches early. A gate that clocks mostly port
# registers, and whose port registers arrive more than half a buffer ahead
# of the mean of all port registers of its clock, gets buffers ahead of its
# clock pin until it is within half a buffer of that mean. A gate with few
# port registers among many is left alone, since its other registers
# would move with them.

# clock gate or port that a register clock pin is clocked from, through the
# tree's buffers
proc ::clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# clock pins of the registers on port paths of one clock, with their
# slow-corner latencies
# Clock, scan enable and scan mode ports are left out: the flow leaves the
# scan controls free, and they reach every scan register.
set ::port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk s_axi_aclk scan_en scan_mode}} {
    lappend ::port_inputs $port
  }
}

proc ::port_register_latencies {clock latencies} {
  set found {}
  foreach {direction side} {from end to start} {
    if {$direction eq "from"} {
      set paths [find_timing_paths -from $::port_inputs -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -path_delay max]
    } else {
      set paths [find_timing_paths -from [get_clocks $clock] -to [all_outputs] \
        -group_path_count 100000 -endpoint_path_count 1 -path_delay max]
    }
    foreach path $paths {
      set pin [get_property $path [expr {$side eq "end" ? "endpoint" : "startpoint"}]]
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_clock"] {
        set name [get_full_name $clock_pin]
        if {[dict exists $latencies $clock $name]} {
          dict set found $name [dict get $latencies $clock $name]
        }
      }
    }
  }
  return $found
}

# registers behind each gate
set gate_registers {}
dict for {name latency} [dict get [slow_latencies] clk] {
  set gate [clock_source [sta::sta_to_db_pin [get_pins $name]]]
  if {$gate ne ""} {
    dict incr gate_registers [$gate getName]
  }
}

set port_buffer_delay 16.0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set registers [port_register_latencies clk [slow_latencies]]
  set port_mean [mean [dict values $registers]]
  set by_gate {}
  dict for {name latency} $registers {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set gate [clock_source $iterm]
    if {$gate ne ""} {
      dict lappend by_gate [$gate getName] $latency
    }
  }
  set delayed 0
  dict for {gate_name values} $by_gate {
    set gate_mean [mean $values]
    set count [expr {int(($port_mean - $gate_mean) / $port_buffer_delay + 0.5)}]
    if {$count < 1 || 2 * [llength $values] < [dict get $gate_registers $gate_name]} {
      continue
    }
    set gate [$block findInst $gate_name]
    lassign [$gate getLocation] gate_x gate_y
    set location [list [expr {$gate_x / double($units)}] [expr {$gate_y / double($units)}]]
    puts [format "Port registers: gate %s, %d registers at %.1f ps against %.1f ps, %d buffers ahead of it" \
      $gate_name [llength $values] $gate_mean $port_mean $count]
    delay_loads [get_pins $gate_name/CLK] $count $delay_cell port_clock $location
    incr delayed
  }
  puts [format "Port registers round %d: %d registers, mean %.1f ps, %d gates delayed" \
    $round [dict size $registers] $port_mean $delayed]
  if {!$delayed} {
    break
  }
}

# ------------------------------------------------------------
# Scan input delay
# ------------------------------------------------------------

# Scan inputs have no hold budget beyond the mean clock arrival, and their
# first registers sit up to the port skew limit behind it. On run6 the
# repair at global routing left scan_in[9] at +10 ps by its estimate, and
# the routed database read -6.7 ps at FF. Shift runs at 5 ns, and the
# functional budget of 400 ps leaves these short paths about 400 ps of
# setup slack, so each scan input gets three buffers at its pin. They are
# left open to repair, whose hold step must be able to buffer these nets
# (run7: a kept buffer stopped it with RSZ-3009 on scan_in[10]).
set scan_delay_cell BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {![string match {scan_in*} $port_name]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units) + 3.0}]]
  delay_loads [port_loads $port_name] 3 $scan_delay_cell scan_delay $location
}
set scan_delays [get_cells -quiet scan_delay_*]
if {[llength $scan_delays] != 48} {
  error "[llength $scan_delays] scan input delay buffers, where 48 were inserted"
}
puts "Scan inputs delayed by three $scan_delay_cell each"
estimate_parasitics -placement

# ------------------------------------------------------------
# AXI tree balance
# ------------------------------------------------------------

# The AXI and core trees are built apart, and their skew shows at the
# crossing registers. Buffers go in at the AXI root until the AXI mean
# arrival there is within a buffer of the core tree's.
proc ::crossing_mean {latencies from_clock to_clock side} {
  set paths [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
    -group_path_count 100000 -endpoint_path_count 1 -path_delay max]
  set clock [expr {$side eq "end" ? $to_clock : $from_clock}]
  set values {}
  foreach path $paths {
    set pin [get_property $path [expr {$side eq "end" ? "endpoint" : "startpoint"}]]
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $latencies $clock $name]} {
        lappend values [dict get $latencies $clock $name]
      }
    }
  }
  return [mean $values]
}

proc ::crossing_offset {} {
  set latencies [slow_latencies]
  set core [mean [list [crossing_mean $latencies s_axi_aclk clk end] [crossing_mean $latencies clk s_axi_aclk start]]]
  set axi  [mean [list [crossing_mean $latencies s_axi_aclk clk start] [crossing_mean $latencies clk s_axi_aclk end]]]
  return [list $core $axi]
}

set axi_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set axi_location [list [expr {[$axi_box xMin] / double($units)}] [expr {[$axi_box yMax] / double($units) + 3.0}]]
set buffer_delay 16.0
for {set round 0} {$round < 4} {incr round} {
  lassign [crossing_offset] core_mean axi_mean
  puts [format "AXI balance round %d: core %.1f ps, AXI %.1f ps at the crossing registers" \
    $round $core_mean $axi_mean]
  if {$round > 0 && $inserted > 0} {
    set buffer_delay [expr {max(5.0, ($axi_mean - $last_axi) / $inserted)}]
  }
  set inserted [expr {int(($core_mean - $axi_mean) / $buffer_delay)}]
  if {$inserted < 1} {
    break
  }
  set last_axi $axi_mean
  for {set step 0} {$step < $inserted} {incr step} {
    delay_loads [port_loads s_axi_aclk] 1 $delay_cell axi_balance $axi_location
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------

# Hold waits for global routing. With the clock wires estimated from
# placement, run5 found 4,674 hold misses here, nearly all on scan inputs,
# and spent 6,418 buffers on them, where run4 found 653 at global route.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# reference registers of the final tree, for the stage's written SDC
read_sdc $::env(QRM_FLOW_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns
