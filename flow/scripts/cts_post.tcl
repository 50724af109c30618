# ============================================================
# cts_post.tcl
# Gate balance, SRAM clocks, AXI balance and repair
# ============================================================

set block [ord::get_db_block]

# the builder's tree, before the steps below
write_db $::env(RESULTS_DIR)/4_1_tree.odb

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

# clock gate that a register clock pin is clocked from, through the tree's
# buffers, or "" for a register on the ungated tree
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

# ------------------------------------------------------------
# Balancing delay cells
# ------------------------------------------------------------

# The tree builder balances the gate branches with chains of copies of its
# root buffer (BUFx12f) ahead of the gates, where they run at idle, and the
# largest cell spends the most power for each ps of delay. Each chain keeps
# its last buffer, which drives the gates, and its inner buffers give way
# to BUFx2 RVT cells of the same delay, which take about a fifth of the
# energy each. Putting the delay behind the
# gates instead was tried on run10's tree, and at least 40 of its 274 gates
# (the lanes, the reader, the output stage and the TB map among them) were
# left with less than 20 ps of enable setup slack, down to -184 ps, because
# a gate with the delay behind it sees its clock that much earlier than the
# registers that launch its enable.

# Takes a buffer out: its loads go to its input net.
proc ::unbuffer {inst} {
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $output eq ""} {
    utl::error FLW 935 "buffer [$inst getName] has no input or output net"
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc ::inst_location {inst} {
  lassign [$inst getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# The delay buffer that a buffer's output drives alone, or "".
proc ::inner_load {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {[llength $loads] == 1 && [regexp {(^|/)delaybuf_[^/]*$} [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# chains: each inner buffer with the buffer that its run ends on
set ends {}
set inner {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)delaybuf_[^/]*$} [$inst getName]] && [inner_load $inst] ne ""} {
    lappend inner $inst
  }
}
foreach inst $inner {
  set end [inner_load $inst]
  while {[inner_load $end] ne ""} {
    set end [inner_load $end]
  }
  dict lappend ends [$end getName] $inst
}

set slow_cell  BUFx2_ASAP7_75t_R
set slow_delay 26.0
set wanted {}
dict for {end_name cells} $ends {
  set start [lindex $cells 0]
  foreach cell $cells {
    set driver ""
    foreach iterm [[[$cell findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $cells $driver] < 0} {
      set start $cell
    }
  }
  dict set wanted $end_name [list [expr {[pin_latency $end_name/A] - [pin_latency [$start getName]/A]}] \
    [$start getName] [llength $cells]]
}
foreach inst $inner {
  unbuffer $inst
}
estimate_parasitics -placement

# slow cells ahead of a chain's last buffer, nearest it first
proc ::slow_cells {end_name} {
  set block [ord::get_db_block]
  set cells {}
  set walk [$block findInst $end_name]
  while {1} {
    set driver ""
    foreach iterm [[[$walk findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {(^|/)balance_delay_[^/]*$} [$driver getName]]} {
      return $cells
    }
    lappend cells $driver
    set walk $driver
  }
}

# delay from the first slow cell's input to the last buffer's input
proc ::chain_delay {end_name} {
  set cells [slow_cells $end_name]
  if {![llength $cells]} {
    return 0.0
  }
  return [expr {[pin_latency $end_name/A] - [pin_latency [[lindex $cells end] getName]/A]}]
}

# cells of the block whose own name starts with a prefix, in any module
proc ::count_cells {prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|/)${prefix}\[^/\]*\$" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Each round sets a chain's cell count from its measured delay per cell,
# removals first, since the estimate must follow them before any insertion.
for {set round 0} {$round < 3} {incr round} {
  set changes {}
  dict for {end_name entry} $wanted {
    lassign $entry delay start_name count
    set cells [slow_cells $end_name]
    set have [llength $cells]
    set each [expr {$have ? [chain_delay $end_name] / $have : $slow_delay}]
    set need [expr {max(0, int($delay / $each + 0.5))}]
    if {$need != $have} {
      dict set changes $end_name [expr {$need - $have}]
    }
  }
  if {![dict size $changes]} {
    break
  }
  dict for {end_name change} $changes {
    if {$change < 0} {
      foreach cell [lrange [slow_cells $end_name] 0 [expr {-$change - 1}]] {
        unbuffer $cell
      }
    }
  }
  estimate_parasitics -placement
  dict for {end_name change} $changes {
    if {$change > 0} {
      delay_loads [get_pins $end_name/A] $change $slow_cell balance_delay [inst_location [$block findInst $end_name]]
    }
  }
  estimate_parasitics -placement
  puts [format "Balancing round %d: %d of %d chains changed, %d %s cells in all" $round [dict size $changes] \
    [dict size $wanted] [count_cells balance_delay_] $slow_cell]
}

# each chain's delay against the builder's
set errors {}
dict for {end_name entry} $wanted {
  lassign $entry delay start_name count
  lappend errors [list [expr {[chain_delay $end_name] - $delay}] $end_name $count \
    [llength [slow_cells $end_name]] $delay]
}
set errors [lsort -real -index 0 $errors]
puts [format "Balancing: %d inner BUFx12f of %d chains now %d %s, chain delay off by %.1f to %.1f ps" \
  [llength $inner] [dict size $wanted] [count_cells balance_delay_] $slow_cell \
  [lindex $errors 0 0] [lindex $errors end 0]]
foreach entry $errors {
  puts [format "  %6.1f ps  %-40s %2d BUFx12f to %2d cells, %.1f ps" {*}$entry]
}

# The chains' last buffers and the single delay buffers drive groups of
# gates, mostly within a few um. Each goes down to BUFx4f, or else BUFx6f,
# where the mean clock arrival at its loads moves by 8 ps at most and
# their worst slew by 3 ps at most. On run10, without the slew bound, two
# clock pins read 60.09 ps of slew at TT against the limit of 60 ps.
proc ::load_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc ::load_latency {inst} {
  return [mean [lmap pin [load_pins $inst] {pin_latency $pin}]]
}

proc ::load_slew {inst} {
  return [tcl::mathfunc::max {*}[lmap pin [load_pins $inst] {get_property [get_pins $pin] slew_max}]]
}

set drivers {}
set slews {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)delaybuf_[^/]*$} [$inst getName]]} {
    dict set drivers [$inst getName] [load_latency $inst]
    dict set slews [$inst getName] [load_slew $inst]
  }
}
set original [[$block findInst [lindex [dict keys $drivers] 0]] getMaster]
set pending [dict keys $drivers]
foreach size {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $size]
  foreach name $pending {
    [$block findInst $name] swapMaster $master
  }
  estimate_parasitics -placement
  set failed {}
  foreach name $pending {
    set inst [$block findInst $name]
    if {abs([load_latency $inst] - [dict get $drivers $name]) > 8.0
        || [load_slew $inst] > [dict get $slews $name] + 3.0} {
      lappend failed $name
    }
  }
  puts [format "Balancing: %d of %d delay buffers as %s" \
    [expr {[llength $pending] - [llength $failed]}] [dict size $drivers] $size]
  set pending $failed
}
foreach name $pending {
  [$block findInst $name] swapMaster $original
}
estimate_parasitics -placement
puts "Balancing: [llength $pending] delay buffers kept as [$original getName]"

# ------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------

# Each SRAM is clocked with the mean of the registers within 40 um of its
# clock pin, so that its inputs keep their setup time and its outputs their
# hold time. Its gate, off the tree since the hook before it, goes beside
# the macro's clock pin and takes a net of the register tree early enough
# for that, and buffers between the gate and the pin make up the rest, so
# that they stop with the gate.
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

# the tree net nearest a point, among nets whose driver is earlier than
# latest, preferring one no more than window ps earlier; "" if none
proc ::tap_net {nets x y latest window} {
  set best ""
  set best_distance 1e30
  set near ""
  set near_distance 1e30
  foreach net $nets {
    lassign [driver_timing $net] net_x net_y latency
    if {$latency >= $latest} {
      continue
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    if {$latency >= $latest - $window && $distance < $near_distance} {
      set near $net
      set near_distance $distance
    }
  }
  return [expr {$near ne "" ? $near : $best}]
}

set sram_delay_cell BUFx4f_ASAP7_75t_L
set behind {}

# inserts the driver of a macro's clock pin and returns its name
proc ::sram_driver {pin_name location} {
  global delay_serial
  incr delay_serial
  set name sram_drive_$delay_serial
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -location $location -load_pins [get_pins $pin_name] \
    -buffer_name $name -net_name sram_drive_net_$delay_serial
  # the buffer can take the macro's module path
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName]]
    }
  }
  utl::error FLW 940 "no driver on $pin_name after inserting $name"
}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set property [odb::dbStringProperty_find $inst sram_clock]
  if {$property eq "NULL"} {
    utl::error FLW 936 "SRAM [$inst getName] has no record of its clock gate"
  }
  lassign [$property getValue] gate_name net_name
  incr sram_count
  set inst_name [$inst getName]
  set gate      [$block findInst $gate_name]
  set root_net  [$block findNet $net_name]
  if {$root_net eq "NULL"} {
    utl::error FLW 934 "clock net $net_name of SRAM gate $gate_name is gone"
  }
  set clock_pin [$inst findITerm clk]
  set pin_name  "$inst_name/clk"
  $clock_pin connect [[$gate findITerm GCLK] getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [sram_target $inst] target register_count

  # the pins face west in R0 and east in MY
  set side [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
  set outside [list [expr {$pin_x / double($units) + $side}] [expr {$pin_y / double($units)}]]
  $gate setLocation [expr {int(([lindex $outside 0] + ($side < 0 ? -1.0 : 0.0)) * $units)}] $pin_y
  $gate setPlacementStatus PLACED

  # The macro's clock pin takes 25 fF, too much for the gate, so a BUFx6f
  # beside the pin drives it. The chain cells go ahead of that driver.
  estimate_parasitics -placement
  set driver_name [lindex [sram_driver $pin_name $outside] 0]

  # The nearest tree net early enough by a margin for the gate and its wire;
  # where the macro still comes out late, a wider margin.
  set nets [tree_nets $root_net]
  set tap ""
  foreach margin {60.0 90.0 120.0 150.0} {
    set candidate [tap_net $nets $pin_x $pin_y [expr {$target - $margin}] 48.0]
    if {$candidate eq ""} {
      break
    }
    if {[[$gate findITerm CLK] getNet] ne "NULL"} {
      [$gate findITerm CLK] disconnect
    }
    [$gate findITerm CLK] connect $candidate
    set tap $candidate
    estimate_parasitics -placement
    if {[pin_latency $pin_name] <= $target} {
      break
    }
  }
  if {$tap eq ""} {
    # with no net early enough, the earliest one
    set earliest 1e30
    foreach net $nets {
      set latency [lindex [driver_timing $net] 2]
      if {$latency < $earliest} {
        set tap $net
        set earliest $latency
      }
    }
    [$gate findITerm CLK] connect $tap
  }

  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latency [pin_latency $pin_name]
    set count [expr {int(($target - $latency) / 16.0)}]
    puts [format "SRAM %-40s gate on %-32s latency %.1f ps, %d registers around at %.1f ps" \
      $inst_name [$tap getName] $latency $register_count $target]
    if {$count < 1} {
      break
    }
    delay_loads [get_pins $driver_name/A] $count $sram_delay_cell sram_clock $outside
    dict incr behind $gate_name $count
  }
}
if {$sram_count != 9} {
  utl::error FLW 937 "$sram_count SRAMs clocked, where the block has 9"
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
# Gate enables
# ------------------------------------------------------------

# Judged after every step that moves a clock, the AXI balance included,
# since gate enables can start on s_axi_aclk registers. An SRAM gate sees
# its clock earlier than the macro by the chain behind it. Where less than
# enable_margin of enable setup slack is left, the cells nearest its output
# go ahead of its clock pin instead.
set enable_margin 20.0
proc ::enable_slack {gate_name} {
  set paths [find_timing_paths -to [get_pins $gate_name/ENA] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

set moved 0
dict for {gate_name cells} $behind {
  set slack [enable_slack $gate_name]
  if {$slack >= $enable_margin} {
    continue
  }
  set back [expr {min($cells, int(ceil(($enable_margin - $slack) / 16.0)))}]
  set gate [$block findInst $gate_name]
  for {set step 0} {$step < $back} {incr step} {
    set first ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {(^|/)sram_clock_[^/]*$} [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq ""} {
      utl::error FLW 933 "gate $gate_name has no delay cell on its output"
    }
    unbuffer $first
  }
  estimate_parasitics -placement
  delay_loads [get_pins $gate_name/CLK] $back $sram_delay_cell enable_delay [inst_location $gate]
  estimate_parasitics -placement
  puts [format "Enables: gate %s enable slack %.1f ps, %d of its %d cells ahead of it" \
    $gate_name $slack $back $cells]
  incr moved $back
}
puts "Enables: [dict size $behind] SRAM gates with delay behind them, $moved cells moved ahead"

# ------------------------------------------------------------
# SRAM clock paths
# ------------------------------------------------------------

# Every macro must hang on the ungated clk tree through its own gate alone.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_name [lindex [[odb::dbStringProperty_find $inst sram_clock] getValue] 0]
  set gates {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 938 "[$driver getName] ($master) on the clock of SRAM [$inst getName]"
    }
  }
  set port [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
  if {$gates ne [list $gate_name] || $port eq "" || [$port getName] ne "clk"} {
    utl::error FLW 939 "SRAM [$inst getName] is clocked through gates {$gates}, not through $gate_name alone from clk"
  }
}
puts "SRAM clock paths: every macro behind its own gate alone"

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
