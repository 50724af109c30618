# ============================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------

# The routed database was extracted in a session of its own
# (eco_extract.tcl), since extraction drops the router's patch shapes.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# The SDC follows the parasitics, because it picks the register nearest
# the mean clock arrival as the port budgets' reference. Read before them,
# it took one 20 ps off the extracted mean on run4, and the ECO spent 330
# hold buffers on input paths that sign-off passed.
set ::clock_tree_built 1
read_sdc $::env(QRM_FLOW_SDC)
set_propagated_clock [all_clocks]
# The SDC of global routing carries its extra hold margins on the clock
# crossings and the SRAM clock pins (grt_pre.tcl), which the ECO must not
# repair. On run9's routed database it read the crossings 12 ps worse than
# sign-off (-3.60 against +8.40 ps at FF). Without those values, the
# common 8 ps applies.
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]
unset_clock_uncertainty -hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    unset_clock_uncertainty -hold [get_pins [$inst getName]/clk]
  }
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Each cell's master and place, and the net of each of its pins, to find
# what the repairs changed
proc ::net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set places {}
set pin_nets {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  dict set pin_nets [$inst getName] [lmap iterm [$inst getITerms] {net_name [$iterm getNet]}]
}

remove_fillers

source $::env(QRM_SCRIPTS)/grt_layers.tcl
global_route -start_incremental

# Inside the incremental router the resizer has no parasitics source and
# times with wire load models: on run6 it found no setup miss where the
# SPEF gave -10.85 ps. With the routed source it reads the SPEF, and
# setup is repaired first. Nets that changed are then estimated from
# placement, because estimates from global routes stopped on RSZ-0074 (a
# route reaching 2 of a net's 4 pins).
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 0 -max_passes 5 -verbose
est::set_parasitics_src placement

set ::eco_dirty_nets {}
source $::env(QRM_SCRIPTS)/clock_slew.tcl
source $::env(QRM_SCRIPTS)/port_skew.tcl
# Sign-off found 19 input pins over the 320 ps slew limit at FF on the
# routed database of run4.
repair_design_helper
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing_helper -hold
source $::env(QRM_SCRIPTS)/hold_chains.tcl

# Cells of the routed database that kept their master are locked while
# the new and resized cells are legalised, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} {
    continue
  }
  if {[lindex [dict get $places $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $places [$inst getName]] 1]} {
    incr moved
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]]} {
    incr added
  }
}
puts "ECO: [llength $locked] cells locked, $moved of them moved, $added cells added"

# Every net of a new, moved or resized cell loses its wires, and so do the
# old and new nets of a pin that changed net, such as one that the setup
# repair swapped. The global router routes them again incrementally, and
# the count tells whether the repairs changed anything.
set touched 0
proc ::clear_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] old [dict get $pin_nets $name] {
      if {[net_name [$iterm getNet]] ne $old} {
        incr touched [clear_wire [net_name [$iterm getNet]]]
        incr touched [clear_wire $old]
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    incr touched [clear_wire [net_name [$iterm getNet]]]
  }
}
foreach net $::eco_dirty_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "ECO: wires of $touched nets cleared for routing"

# When the repairs changed nothing, the routed database goes on as the
# router wrote it. Routing it again would open every region of the block
# for no change: after its first pass, run6's ECO router had 1,032
# violations to mend on a database with 5 nets cleared.
if {$added == 0 && $touched == 0} {
  puts "ECO: nothing to repair, the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  return
}
global_route -end_incremental

# Every signal wire is then destroyed, and the router lays the whole block
# again from the guides. Routing only the cleared nets stopped on DRT-1231
# (a pin without an access point) once on run12's database and twice on
# run13's, there in the second iteration, each time on other pins of nets
# that the repairs had changed. Each retry began again with a full first
# pass of 20 to 30 minutes.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: wires of all $destroyed routed nets destroyed, routing from the guides"

# ------------------------------------------------------------
# Routing, fill and supplies
# ------------------------------------------------------------

# The router can stop with DRT-1231 on a pin without an access point, on
# a net that the ECO did not touch (run4, third ECO: the scan input of
# u_writer/w_last, in the third iteration). The nets of the pins that it
# names lose their wires too, and routing starts again, at most five times.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
set attempt 0
while {[catch {detailed_route {*}$route_args} message]} {
  incr attempt
  if {$attempt > 5 || ![regexp {DRT-1231} $message]} {
    error "ECO: detailed routing failed: $message"
  }
  # The error carries only its number, and the pin is named in the log,
  # which tee writes a moment later.
  after 2000
  set log [open $::env(LOG_DIR)/5_4_eco.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$pins eq {}} {
    error "ECO: DRT-1231 without a pin name in the log: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: DRT-1231 names $pin, which is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: DRT-1231 on $pin, net [[$iterm getNet] getName] cleared, routing again"
  }
}
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patch shapes.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
