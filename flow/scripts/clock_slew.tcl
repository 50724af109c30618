# ============================================================
# clock_slew.tcl
# Buffers for clock pins over the slew limit
# ============================================================

# Sign-off holds every flop clock pin to 60 ps at TT, which reads
# about 7% higher at SS. The pins over 58 ps at SS sit at the far end of
# long leaf wires. Where the net's driver is a buffer, a copy of it,
# driven from the same net, is placed at the centre of those pins and
# takes them over: they keep their number of buffer levels and lose the
# long wire, so their clock arrival moves earlier, not later. (A buffer
# added behind the driver cut the slew in run4 but made the registers at
# the stream ports 55 ps late against a limit of 44.65 ps.) Other drivers
# get a buffer in front of the far pins. The nets that lose pins are
# listed in ::eco_dirty_nets, so that the ECO routes them again.
set slew_limit 58.0
set slew_cell  BUFx6f_ASAP7_75t_L

if {![info exists ::eco_dirty_nets]} {
  set ::eco_dirty_nets {}
}

# The input and output terminals of a single-input buffer, or nothing.
proc ::clock_slew_buffer_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$iterm getIoType] {
      INPUT  { lappend inputs $iterm }
      OUTPUT { lappend outputs $iterm }
    }
  }
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || $cell eq ""
      || ![get_property [lindex $cell 0] is_buffer]} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

set far [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock]} {
    continue
  }
  dict lappend far [[$iterm getNet] getName] $iterm
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set serial 0
dict for {net_name iterms} $far {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  incr serial
  set name clock_slew_$serial
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set pins {}
  if {$driver ne "NULL"} {
    set pins [::clock_slew_buffer_pins [$driver getInst]]
  }
  if {$pins ne {}} {
    set source [$driver getInst]
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_slew_net_$serial]
    $output setSigType CLOCK
    [$copy findITerm [[[lindex $pins 0] getMTerm] getName]] connect [[lindex $pins 0] getNet]
    [$copy findITerm [[[lindex $pins 1] getMTerm] getName]] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    lappend ::eco_dirty_nets $net
    puts "clock slew: [llength $iterms] pins of $net_name moved to $name, a copy of [$source getName] ([[$source getMaster] getName])"
  } else {
    set names [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $slew_cell -load_pins $names \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name $name -net_name clock_slew_net_$serial
    puts "clock slew: [llength $iterms] pins of $net_name on $name"
  }
}
puts "clock slew: [dict size $far] nets split"
