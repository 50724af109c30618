# ============================================================
# macros.tcl
# SRAM rows along the north and south edges
# ============================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set site_width  0.054
set row_height  0.27

# Every macro has its pins on its west edge. MY turns them east, so a pair
# stands as MY, channel, R0 and the backs of neighbouring pairs abut.
set channel 10.0
set halo    2.0

# ------------------------------------------------------------
# Instances by role
# ------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "fakeram_256x64" && [regexp {src_weight} $name]} {
    set role src_weight
  } elseif {$master eq "fakeram_256x64" && [regexp {recip(\d)} $name -> index]} {
    set role recip$index
  } elseif {$master eq "fakeram7_256x32" && [regexp {qpmap(\d)} $name -> index]} {
    set role qpmap$index
  } elseif {$master eq "fakeram_256x64" && [regexp {coef\D*(\d)} $name -> index]} {
    set role coef$index
  } else {
    utl::error FLW 901 "macro $name ($master) has no place in the floorplan"
  }
  if {[info exists sram($role)]} {
    utl::error FLW 903 "$name and [$sram($role) getName] both match $role"
  }
  set sram($role) $inst
}

set north_row {coef0 MY coef1 R0 coef2 MY coef3 R0}
set south_row {recip0 MY recip1 R0 qpmap0 MY qpmap1 R0 src_weight MY}

foreach {role orientation} [concat $north_row $south_row] {
  if {![info exists sram($role)]} {
    utl::error FLW 902 "no SRAM found for $role"
  }
}

# ------------------------------------------------------------
# Rows
# ------------------------------------------------------------

# Each row starts at the west core edge. A channel is rounded up to the site
# grid, and place_macro puts the pins on the M4 tracks.
foreach {row at_south} {north 0 south 1} {
  set cursor $core_left
  foreach {role orientation} [set ${row}_row] {
    set inst   $sram($role)
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    set x $cursor
    if {$at_south} {
      set y $core_bottom
    } else {
      set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
    }

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    set cursor [expr {$x + $width}]
    if {$orientation eq "MY"} {
      set cursor [expr {$core_left + ceil(($cursor + $channel - $core_left) / $site_width) * $site_width}]
    }
  }
}

# ------------------------------------------------------------
# Keep-out halos
# ------------------------------------------------------------

foreach role [array names sram] {
  set box [$sram($role) getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
