# ============================================================
# clock_slew.tcl
# Buffers for clock pins over the slew limit
# ============================================================

# Sign-off holds every flop clock pin to 60 ps at TT, which reads
# about 7% higher at SS. The pins over 58 ps at SS sit at the far end of
# long leaf wires, so the pins of each such net get one clock buffer of
# their own at their centre, and the timing repair that follows takes up
# the added delay.
set slew_limit 58.0
set slew_cell  BUFx6f_ASAP7_75t_L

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

set serial 0
dict for {net iterms} $far {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$x / [llength $iterms] / double($microns)}]
  set y [expr {$y / [llength $iterms] / double($microns)}]
  set names [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  incr serial
  insert_buffer -buffer_cell $slew_cell -load_pins $names -location [list $x $y] \
    -buffer_name clock_slew_$serial -net_name clock_slew_net_$serial
  puts "clock slew: [llength $iterms] pins of $net on clock_slew_$serial"
}
puts "clock slew: [dict size $far] nets split"
