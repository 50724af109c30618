# ============================================================
# handoff_bad_views.tcl
# Liberty and LEF copies with one defect each
# ============================================================

lassign $argv views target mode pin

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# ------------------------------------------------------------
# Setup arc 20 ps later, rise and fall
# ------------------------------------------------------------

set lines [split [read_text $views/rivoli_qrm_${mode}_SS.lib] \n]
set in_pin 0
set in_setup 0
set changed 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string first "pin(\"" $line] >= 0} {
    set in_pin [expr {[string first "pin(\"$pin\")" $line] >= 0}]
    set in_setup 0
  } elseif {$in_pin && [string match "*timing_type : setup_rising;*" $line]} {
    set in_setup 1
  } elseif {$in_setup && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
    lset lines $index "$head[format %.5f [expr {$value + 20.0}]]$tail"
    if {[incr changed] == 2} {
      break
    }
  }
}
if {!$changed} {
  error "no setup arc of $pin in the $mode Liberty"
}
write_text $target/rivoli_qrm_${mode}_SS.lib [join $lines \n]

# ------------------------------------------------------------
# Pin moved by 0.144 um, one M4 track pitch
# ------------------------------------------------------------

set lines [split [read_text $views/rivoli_qrm.lef] \n]
set in_pin 0
set changed 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] eq "PIN $pin"} {
    set in_pin 1
  } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;)$} $line -> head x1 y1 x2 y2 tail]} {
    lset lines $index "$head$x1 [expr {$y1 + 0.144}] $x2 [expr {$y2 + 0.144}]$tail"
    set changed 1
    break
  }
}
if {!$changed} {
  error "no rectangle of pin $pin in the LEF"
}
write_text $target/rivoli_qrm.lef [join $lines \n]
