# ============================================================
# dump_placement.tcl
# Instance boxes of a database for the layout picture
# ============================================================

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } else {
    set kind [lindex [split [$inst getName] /] 0]
    if {[string match "u_coef_path" $kind]} {
      set kind [lindex [split [$inst getName] /] 1]
    }
  }
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out
