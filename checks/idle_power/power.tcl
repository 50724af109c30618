# ============================================================
# power.tcl
# Idle over workload standard-cell power at TT
# ============================================================

set platform $::env(PLATFORM_DIR)
set odb      $::env(POWER_ODB)
set sdc      $::env(POWER_SDC)
set names    $::env(ACTIVITY_NETS)
set workload $::env(WORKLOAD_ACTIVITY)
set idle     $::env(IDLE_ACTIVITY)
set limit    $::env(POWER_LIMIT_PCT)
set reports  $::env(POWER_REPORTS)

# ------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------

foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db  $odb
read_sdc $sdc

# The placed database has no routing, so wires are estimated from the
# placement unless extracted parasitics are given.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------
# Power of each run
# ------------------------------------------------------------

# Every pin of a net gets the net's toggle rate and share of time high,
# clock pins too, so that gated and stopped clocks count as simulated.
proc ::annotate {names counts} {
  set channel [open $names]
  set nets [split [string trimright [read $channel] \n] \n]
  close $channel

  set channel [open $counts]
  gets $channel header
  lassign $header samples period_ps from_ns to_ns
  set seconds [expr {$samples * $period_ps * 0.5e-12}]
  foreach name $nets {
    if {[gets $channel line] < 0} {
      error "$counts holds fewer rows than $names"
    }
    lassign $line toggles high
    set rate($name) [list [expr {$toggles / $seconds}] [expr {double($high) / $samples}]]
  }
  close $channel

  set pins    0
  set unknown 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![info exists rate($name)]} {
      incr unknown
      continue
    }
    lassign $rate($name) density duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
      incr pins
    }
    unset rate($name)
  }
  set absent [array size rate]
  puts [format "ACTIVITY %s: %d samples from %s to %s ns, %d pins annotated, %d nets not simulated, %d simulated nets not in the database" \
          [file tail $counts] $samples $from_ns $to_ns $pins $unknown $absent]
  if {$absent > 0} {
    error "the simulated netlist and the database differ in $absent nets"
  }
}

# Rows of report_power in watts: internal, switching, leakage, total.
proc ::power_groups {report} {
  report_activity_annotation > $report.annotation
  report_power -digits 6 > $report
  set channel [open $report]
  set groups [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
           internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  close $channel
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "no $group row in $report"
    }
  }
  return $groups
}

proc ::milliwatts {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

puts "POWER TT corner, parasitics $parasitics, macros and pads left out"
set standard {}
foreach run {workload idle} counts [list $workload $idle] {
  annotate $names $counts
  set groups [power_groups $reports/$run.power]
  set cells  [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  lappend standard $cells
  puts [format "POWER %-8s  standard cells %8s mW  clock %8s mW  sequential %8s mW  combinational %8s mW  macros %8s mW" \
          $run [milliwatts $cells] [milliwatts [dict get $groups Clock]] [milliwatts [dict get $groups Sequential]] \
          [milliwatts [dict get $groups Combinational]] [milliwatts [dict get $groups Macro]]]
  set channel [open $reports/$run.power.annotation]
  set annotated 0
  set missing   0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> pins]} {
      incr missing $pins
    } elseif {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> pins]} {
      incr annotated $pins
    }
  }
  close $channel
  puts "ACTIVITY $run: $annotated pins with activity, $missing pins without"
}

# ------------------------------------------------------------
# Ratio
# ------------------------------------------------------------

lassign $standard busy quiet
if {$busy <= 0.0} {
  puts "FAIL idle_power_ratio workload power is [milliwatts $busy] mW"
  exit 1
}
set ratio [expr {100.0 * $quiet / $busy}]
puts [format "FIGURE idle_power_ratio %.2f" $ratio]
if {$ratio <= $limit} {
  puts [format "PASS idle_power_ratio %.2f%% of workload power, limit %s%%" $ratio $limit]
} else {
  puts [format "FAIL idle_power_ratio %.2f%% of workload power, limit %s%%" $ratio $limit]
  exit 1
}
