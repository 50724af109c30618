# ============================================================
# move_pin.tcl
# Copy of a placed database with one pin misplaced
# ============================================================

# Environment: SOURCE_ODB, TARGET_ODB and PIN, an input on the west edge.

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set pin [lindex [[$block findBTerm $::env(PIN)] getBPins] 0]
set box [$pin getBBox]
set width [$box dx]

# Mirror the pin to the east edge at the same height.
foreach shape [$pin getBoxes] {
  set layer [$shape getTechLayer]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
}

write_db $::env(TARGET_ODB)
