# ============================================================
# handoff_lef.tcl
# Abstract LEF of the routed block
# ============================================================

set output  $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
set lef     $output/rivoli_qrm.lef

read_db $results/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $output/rivoli_qrm_abstract.lef

# ------------------------------------------------------------
# Obstructions on M8 and M9
# ------------------------------------------------------------

# The tool covers the whole block on every layer, M8 and M9 included, which
# would bury the M9 supply pins and bar the chip grid. The script keeps
# its obstructions up to M7, puts the block's own M8 straps in place of
# the M8 one and drops the M9 one, where only the supply pins lie.
proc microns {value} {
  return [format %.10g [expr {double($value) / $::units}]]
}

set straps {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps "     RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
      }
    }
  }
}
if {![llength $straps]} {
  error "no M8 supply strap found in the database"
}

set source [open $output/rivoli_qrm_abstract.lef]
set lines [split [string trimright [read $source] \n] \n]
close $source

set kept {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend kept $line
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    lappend kept "    LAYER M8 ;" {*}$straps
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer in {M8 M9}} {
      continue
    }
  } elseif {$in_obs && $layer in {M8 M9}} {
    continue
  }
  lappend kept $line
}

set target [open $lef w]
puts $target [join $kept \n]
close $target
file delete $output/rivoli_qrm_abstract.lef

# ------------------------------------------------------------
# Contents
# ------------------------------------------------------------

# The written file is read back as text and must hold the outline, every
# signal pin with a layer, obstructions on M1 to M7 and the supplies on M9.
set source [open $lef]
set text [read $source]
close $source

set die [$block getDieArea]
set size "[microns [$die dx]] BY [microns [$die dy]]"
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]
    || abs($width * $units - [$die dx]) > 1 || abs($height * $units - [$die dy]) > 1} {
  error "LEF outline is not the die $size"
}

set pin_layers {}
set obs_layers {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^  PIN (\S+)} $line -> section]} {
    dict set pin_layers $section {}
  } elseif {[regexp {^  OBS} $line]} {
    set section OBS
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    if {$section eq "OBS"} {
      lappend obs_layers $layer
    } elseif {$section ne ""} {
      dict lappend pin_layers $section $layer
    }
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pin_layers $name] || ![llength [dict get $pin_layers $name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "LEF pins without a layer: [lrange $missing 0 9]"
}
foreach name {VDD VSS} {
  if {[lsort -unique [dict get $pin_layers $name]] ne "M9"} {
    error "LEF supply pin $name is on [dict get $pin_layers $name], not on M9 alone"
  }
}

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obs_layers} {
    error "LEF has no obstruction on $layer"
  }
}
if {"M9" in $obs_layers} {
  error "LEF obstruction on M9 covers the supply pins"
}
puts "LEF: [dict size $pin_layers] pins, outline $size um, obstructions on [lsort -unique $obs_layers]"
