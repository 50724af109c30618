# ============================================================
# lane_timing.tcl
# Worst arrival at each requantizer stage, SS corner
# ============================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set output   $::env(LANE_BUILD)

# ------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------

# LVT only, and the RVT clock gate of the wrapper
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {SIMPLE AO OA} {
  read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $output/qrm_requant.v
link_design qrm_requant

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

create_clock -name clk -period 893 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Without placement there is no wire load and no buffering of wide nets.
# On the placed block the logic-bound stages have come out 12 to 30% later
# than these arrivals, and stages bound by wide nets up to 13% earlier.
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}
repair_design

# ------------------------------------------------------------
# Stage table
# ------------------------------------------------------------

# A register belongs to stage k when its signal name ends in _k. The output
# register closes the last stage.
proc stage_of {name} {
  regsub {\$.*} [lindex [split $name /] end] {} base
  if {[regexp {^out_level} $base]} {
    return last
  }
  if {[regexp {_([0-9]+)(\[[0-9]+\])?$} $base -> stage]} {
    return [scan $stage %d]
  }
  return -1
}

set worst [dict create]
set where [dict create]
set last  0
foreach pin [get_pins -hierarchical */D] {
  set name  [get_full_name [get_cells -of_objects $pin]]
  set stage [stage_of $name]
  if {$stage eq "last"} {
    set stage output
  } elseif {$stage < 1} {
    continue
  } else {
    set last [expr {max($last, $stage)}]
  }
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {![dict exists $worst $stage] || $arrival > [dict get $worst $stage]} {
    dict set worst $stage $arrival
    dict set where $stage $name
  }
}
set latency [expr {$last + 1}]
dict set worst $latency [dict get $worst output]
dict set where $latency [dict get $where output]
dict unset worst output
dict unset where output

set report [open $output/stage_arrivals.txt w]
set late  0
set early 1e9
foreach stage [lsort -integer [dict keys $worst]] {
  set arrival [dict get $worst $stage]
  set late  [expr {max($late, $arrival)}]
  set early [expr {min($early, $arrival)}]
  set line [format "stage %d  %7.1f ps  %s" $stage $arrival [dict get $where $stage]]
  puts $line
  puts $report $line
}
set line [format "spread   %7.1f ps" [expr {$late - $early}]]
puts $line
puts $report $line
close $report

report_checks -path_delay max -group_path_count 1 -digits 1
foreach stage [lsort -integer [dict keys $where]] {
  puts "worst path into stage $stage"
  report_checks -path_delay max -through [get_pins [dict get $where $stage]/D] -digits 1 -format full
}
report_wns
report_tns
report_design_area
