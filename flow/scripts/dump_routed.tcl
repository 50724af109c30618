# ============================================================
# dump_routed.tcl
# Macro, cell and signal wire boxes for the routed picture
# ============================================================

# Environment: IMAGE_ODB (database) and IMAGE_BOXES (output text).
# Coordinates are written in database units.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

puts $out "units [[ord::get_db_tech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# ------------------------------------------------------------
# Instances
# ------------------------------------------------------------

# Taps, fillers and end caps carry no logic, so they are left out of the
# cell density.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coordinates "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro $coordinates [$master getName] [$inst getName]"
  } elseif {[lsearch -exact $physical_types [$master getType]] < 0} {
    puts $out "cell $coordinates [$inst getName]"
  }
}

# ------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------

# Only the segments are written. Vias and the special nets of the power
# grid are left out.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]"
    }
  }
}

close $out
