# ============================================================
# handoff_clocks.tcl
# Insertion delays and clock crossing windows per corner
# ============================================================

set corner  $::env(HANDOFF_CORNER)
set output  $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)

source [file join [file dirname [info script]] handoff_load.tcl]

set ::clock_tree_built 1
read_sdc constraints/rivoli_qrm_flow.sdc

set report [open $output/rivoli_qrm_clocks_$corner.txt w]
puts $report "# clocks at $corner, flow constraints (5% derates, BUFx2 at the clock pins), [file normalize $results/6_final.odb]"

# ------------------------------------------------------------
# Insertion delays
# ------------------------------------------------------------

# Early and late arrival at every register clock pin, from the edge at the
# block's clock pin, and their mean as the port budgets use it.
foreach clock {clk s_axi_aclk} {
  set early ""
  set late ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach {side edge} {min early max late} {
      set value [get_property $pin arrival_${side}_rise]
      if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        continue
      }
      if {[set $edge] eq "" || ($side eq "min" && $value < $early) || ($side eq "max" && $value > $late)} {
        set $edge $value
      }
    }
  }
  puts $report [format "latency %-10s early %7.1f ps  mean %7.1f ps  late %7.1f ps" \
    $clock $early [mean_clock_arrival $clock] $late]
}

# ------------------------------------------------------------
# Crossing window
# ------------------------------------------------------------

# A delay s of the s_axi_aclk pin behind the clk pin adds s to the setup
# slack of paths into s_axi_aclk and takes it from their hold slack, and
# the reverse for paths into clk.
proc worst {from to delay} {
  set worst ""
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path from $from to $to"
  }
  return $worst
}

set into_axi_setup [worst clk s_axi_aclk max]
set into_axi_hold  [worst clk s_axi_aclk min]
set into_core_setup [worst s_axi_aclk clk max]
set into_core_hold  [worst s_axi_aclk clk min]
foreach {name value} [list "clk to s_axi_aclk setup" $into_axi_setup "clk to s_axi_aclk hold" $into_axi_hold \
                           "s_axi_aclk to clk setup" $into_core_setup "s_axi_aclk to clk hold" $into_core_hold] {
  puts $report [format "crossing %-24s %7.1f ps" $name $value]
}
puts $report [format "window   s_axi_aclk behind clk  %7.1f to %.1f ps" \
  [expr {-min($into_axi_setup, $into_core_hold)}] [expr {min($into_axi_hold, $into_core_setup)}]]
close $report
