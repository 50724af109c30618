# ============================================================
# port_skew.tcl
# Port registers moved toward the mean clock arrival
# ============================================================

# Sign-off holds the registers on port paths of clk within 5% of the
# period (44.65 ps) of the mean clock arrival of all its registers, and the
# closure asks for 10 ps of room under that. On run13's routed database the
# coefficient path's region sequencer sat 52.1 ps behind the mean at the
# slow corner, twelve joint-table registers 42 to 47.6 ps behind it and
# four registers of the divider and the request 39 to 42.1 ps ahead.
#
# A late register leaves its leaf buffer and takes the clock from that
# buffer's input net, one buffer level earlier (about 20 ps at the slow
# corner). Its gate stays the same, since the buffer's input is the same
# gated clock. An early register gets a buffer of its own in front of its
# clock pin (about 15 ps). Registers of one leaf net share that buffer.
# The ECO then clears and routes the nets whose pins changed.
#
# Latencies are sign-off's measure (the mean of the early and the late
# arrival) at the slow corner, in ps.

set port_target 34.0
set port_delay_cell BUFx2_ASAP7_75t_R

proc ::port_skew_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $found
}

# clock pins of the registers on port paths of clk; the clock, scan enable
# and scan mode ports are left out, as they reach every scan register
proc ::port_skew_registers {latencies} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk s_axi_aclk scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set found {}
  # A search frees the paths of the one before it, so each is read at once.
  foreach side {endpoint startpoint} {
    if {$side eq "endpoint"} {
      set paths [find_timing_paths -from $inputs -to [get_clocks clk] \
                   -group_path_count 100000 -endpoint_path_count 1 -path_delay max]
    } else {
      set paths [find_timing_paths -from [get_clocks clk] -to [all_outputs] \
                   -group_path_count 100000 -endpoint_path_count 1 -path_delay max]
    }
    foreach path $paths {
      set pin [get_property $path $side]
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_clock"] {
        set name [get_full_name $clock_pin]
        if {[dict exists $latencies $name]} {
          dict set found $name [dict get $latencies $name]
        }
      }
    }
  }
  if {![dict size $found]} {
    error "port skew: no register on a port path of clk"
  }
  return $found
}

proc ::port_skew_report {label} {
  set latencies [port_skew_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / double([dict size $latencies])}]
  set registers [port_skew_registers $latencies]
  set worst 0.0
  set worst_name ""
  dict for {name latency} $registers {
    if {abs($latency - $mean) > abs($worst)} {
      set worst [expr {$latency - $mean}]
      set worst_name $name
    }
  }
  puts [format "port skew %s: %d port registers, mean of %d registers %.1f ps, worst %+.1f ps at %s" \
    $label [dict size $registers] [dict size $latencies] $mean $worst $worst_name]
  return [list $mean $registers]
}

lassign [port_skew_report "before the ECO"] mean registers
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set early {}
set moved 0
dict for {name latency} $registers {
  set offset [expr {$latency - $mean}]
  if {abs($offset) <= $port_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$offset < 0} {
    dict lappend early [$net getName] $name
    continue
  }
  set driver [$net getFirstOutput]
  set cell [expr {$driver eq "NULL" ? "" : [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]]}]
  if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
    puts [format "port skew: %s at %+.1f ps is not behind a buffer, left as it is" $name $offset]
    continue
  }
  set input ""
  foreach candidate [[$driver getInst] getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
      set input [$candidate getNet]
    }
  }
  if {$input eq ""} {
    error "port skew: the buffer [[$driver getInst] getName] has no input net"
  }
  $iterm disconnect
  $iterm connect $input
  incr moved
  puts [format "port skew: %s at %+.1f ps moved from %s to %s" $name $offset [$net getName] [$input getName]]
}

set serial 0
dict for {net_name names} $early {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] valid pin_x pin_y
    set x [expr {$x + $pin_x / double($microns)}]
    set y [expr {$y + $pin_y / double($microns)}]
  }
  set count [llength $names]
  incr serial
  insert_buffer -buffer_cell $port_delay_cell -load_pins $names \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name port_skew_$serial -net_name port_skew_net_$serial
  # insert_buffer appends a number to the names that it is given, so the
  # new net is found from a load pin.
  set net [[sta::sta_to_db_pin [get_pins [lindex $names 0]]] getNet]
  if {[$net getName] eq $net_name} {
    error "port skew: insert_buffer left [lindex $names 0] on $net_name"
  }
  $net setSigType CLOCK
  puts "port skew: [llength $names] early registers of $net_name on [$net getName]"
}
puts "port skew: $moved late registers moved, $serial buffers added for early ones"
port_skew_report "after the moves, changed nets estimated"
