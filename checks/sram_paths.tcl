# ============================================================
# sram_paths.tcl
# Worst read, write and hold path of each SRAM
# ============================================================

# Environment: ODB, optional SPEF, CORNER (SS or FF).

source [file join [file dirname [info script]] common.tcl]

run_check sram_paths {
  set corner SS
  if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
  }
  set block [load_database]
  load_timing $block $corner

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  if {![llength $macros]} {
    error "no SRAM in the database"
  }

  # ----------------------------------------------------------
  # Paths through the data outputs and into the inputs
  # ----------------------------------------------------------

  # The macro's pins are listed by direction from the netlist, because
  # -from on the macro instance crashed OpenSTA on run2's database.
  puts ""
  puts [format "%-44s %-6s %10s  %s" SRAM side "slack ps" endpoint]
  foreach name [lsort $macros] {
    set outputs {}
    set inputs  {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
    foreach {side pins option delay} [list read $outputs -through max write $inputs -to max hold $inputs -to min] {
      if {![llength $pins]} {
        error "$name has no $side pins"
      }
      set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        error "no timed $side path at $name"
      }
      set path  [lindex $paths 0]
      # in the libraries' unit, ps
      set slack [get_property $path slack]
      set label [plain_name $name]
      puts [format "%-44s %-6s %10.1f  %s" $label $side $slack [get_full_name [get_property $path endpoint]]]
      figure "sram_${side}_slack_[string tolower $corner]:$label" [format %.1f $slack]
    }
  }
  puts ""
}
