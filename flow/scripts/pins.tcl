# ============================================================
# pins.tcl
# Pin sides and regions by port group
# ============================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Free edges beside the macro rows
# ------------------------------------------------------------

# West inputs use the band between the two macro rows, south pins the edge
# east of the south row and its last channel.
set halo      2.0
set channel   10.0
set band_low  [expr {[$core yMin] / double($dbu)}]
set band_high [expr {[$core yMax] / double($dbu)}]
set south_end [expr {[$core xMin] / double($dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {[$box yMin] < $middle} {
    set band_low  [expr {max($band_low, [$box yMax] / double($dbu) + $halo)}]
    set south_end [expr {max($south_end, [$box xMax] / double($dbu) + $channel)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] / double($dbu) - $halo)}]
  }
}

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set corner_gap 5.0

# ------------------------------------------------------------
# Port groups
# ------------------------------------------------------------

set west_pins  {}
set east_pins  {}
set south_pins {}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(s_axi_|scan_)|^(clk|rst_n)$} $name]} {
    lappend south_pins $name
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}

# ------------------------------------------------------------
# Regions
# ------------------------------------------------------------

set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" $band_low $band_high]
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.3f-%.3f" $corner_gap [expr {$die_height - $corner_gap}]]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" $south_end [expr {$die_width - $corner_gap}]]
