# ============================================================
# gate_arcs.tcl
# Clock gate libraries for timing with scan_en at 1
# ============================================================

# The kit's clock gates carry a falling CLK to GCLK arc under the condition
# ENA + !ENA * SE. With scan_en at 1 the condition is constant true, and
# OpenSTA then disables the unconditional arc beside it, which holds the
# rising edge, so no register behind a clock gate is clocked in shift.
# Timing sessions that hold scan_en at 1 therefore read the sequential
# libraries without that condition, as sign-off does. Func is not affected,
# because there the condition follows ENA.
proc unconditional_gate_arcs {library directory} {
  set file [open $library]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $file
  }
  set lines [split [read $file] \n]
  close $file

  set pin ""
  set group ""
  set kept {}
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      set group pin
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
    } elseif {$pin eq "GCLK" && $group eq "timing"
              && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line]} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {!$removed} {
    error "no conditional clock gate arc in $library"
  }

  set copy [file join $directory [file tail [string map {.gz ""} $library]]]
  set file [open $copy w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "note: [file tail $copy] read with $removed clock gate arcs unconditional"
  return $copy
}
