# ============================================================
# cell_models.tcl
# Gate-level simulation models built from the kit Liberty
# ============================================================

set platform $::env(PLATFORM_DIR)
set output   $::env(CELL_MODELS)

# ------------------------------------------------------------
# Logic cells
# ------------------------------------------------------------

# Every function and flop comes from the Liberty, with no delay. The
# corner does not change a function, so TT stands for all three.
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $family $vt TT library, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}

foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# The Liberty gives the gate latch only as a state table, which
# read_liberty skips. Each gate is written here as a latch that is open
# while CLK is low.
set gates {}
foreach library $libraries {
  if {[string match *.gz $library]} {
    set channel [open "|gzip -dc $library"]
  } else {
    set channel [open $library]
  }
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell \((\w+)\)} $line -> cell]} {
      continue
    }
    if {[string first clock_gating $line] >= 0 && [regexp {clock_gating_integrated_cell : (\w+);} $line -> kind]} {
      if {$kind ne "latch_posedge_precontrol"} {
        error "$cell is a $kind clock gate, which has no model"
      }
      lappend gates $cell
    }
  }
  close $channel
}

# ------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------

# Taps, fillers and decaps have supply pins alone and get empty modules.
set physical {}
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  set channel [open $lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\w+)} $line -> cell]} {
      set signals 0
    } elseif {[regexp {USE (SIGNAL|CLOCK)} $line]} {
      incr signals
    } elseif {[info exists cell] && $line eq "END $cell" && $signals == 0} {
      lappend physical $cell
    }
  }
  close $channel
}

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

yosys write_verilog -noattr $output

set channel [open $output a]
foreach gate [lsort -unique $gates] {
  puts $channel "module $gate (GCLK, ENA, SE, CLK);"
  puts $channel "  output GCLK;"
  puts $channel "  input  ENA, SE, CLK;"
  puts $channel "  reg    enable_latch;"
  puts $channel "  always @(CLK or ENA or SE)"
  puts $channel "    if (!CLK)"
  puts $channel "      enable_latch <= ENA | SE;"
  puts $channel "  assign GCLK = CLK & enable_latch;"
  puts $channel "endmodule"
}
foreach cell [lsort -unique $physical] {
  puts $channel "module $cell ();"
  puts $channel "endmodule"
}
close $channel

puts "cell models: [llength $libraries] libraries, [llength [lsort -unique $gates]] clock gates,\
      [llength [lsort -unique $physical]] physical cells"
