# ============================================================
# activity_taps.tcl
# Taps on every net of the netlist for activity counts
# ============================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(SIM_NETLIST)
set taps     $::env(ACTIVITY_TAPS)
set names    $::env(ACTIVITY_NETS)
set instance rivoli_qrm_tb.dut

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design rivoli_qrm

set block [ord::get_db_block]

# ------------------------------------------------------------
# Verilog names
# ------------------------------------------------------------

# The netlist reader keeps the escapes of bus-like names, which the names
# in the list drop. A name that still ends in a bare index is a bit of a
# vector that the netlist declares, ports among them, and is written as a
# bit select. Any other name that is not a plain identifier is escaped.
proc ::identifier {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  lappend nets $name
  if {[regexp {^(.*[^\\])\[(\d+)\]$} [$net getName] -> base index]} {
    set spelling($name) "[identifier [string map {\\ {}} $base]]\[$index\]"
  } else {
    set spelling($name) [identifier $name]
  }
}
set nets  [lsort $nets]
set words [expr {([llength $nets] + 63) / 64}]

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

set channel [open $names w]
puts $channel [join $nets \n]
close $channel

# Bit b of word w is net 64w + b of the list.
set channel [open $taps w]
puts $channel "package activity_size_pkg;"
puts $channel "  localparam int ACTIVITY_NETS  = [llength $nets];"
puts $channel "  localparam int ACTIVITY_WORDS = $words;"
puts $channel "endpackage"
puts $channel ""
puts $channel "module activity_taps ("
puts $channel "  output logic \[63:0\] words \[$words\]"
puts $channel ");"
for {set word 0} {$word < $words} {incr word} {
  set bits {}
  foreach name [lrange $nets [expr {64 * $word}] [expr {64 * $word + 63}]] {
    set bits [linsert $bits 0 "$instance.$spelling($name)"]
  }
  set padding [expr {64 - [llength $bits]}]
  if {$padding > 0} {
    set bits [linsert $bits 0 "${padding}'b0"]
  }
  puts $channel "  assign words\[$word\] = {[join $bits {, }]};"
}
puts $channel "endmodule"
close $channel

puts "TAPS [llength $nets] nets in $words words"
