# ============================================================
# check_placed.tcl
# Floorplan and scan rules on the placed database
# ============================================================

# Environment: FLOORPLAN_ODB, PLACED_ODB and FLOW_CONFIG (the flow's config.mk).

set utilization_target 54.0
set utilization_margin 1.0
set aspect_target      1.5
set aspect_margin      0.005
set channel_least      10.0
set halo               2.0
set row_tolerance      0.3
set chain_count        16
set axi_chain          15
set signal_layers      {M2 M7}

set failures 0

# A miss listed in signoff/pending under placed_RULE is printed as open and
# does not fail the check. A listed rule that passes fails, so that its row
# is removed.
set pending_keys {}
set pending_file [open signoff/pending]
foreach line [split [read $pending_file] "\n"] {
  if {[regexp {^(placed_\S+)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending_file

proc ::report {rule passed detail} {
  global failures pending_keys
  set listed [expr {"placed_$rule" in $pending_keys}]
  if {$passed && !$listed} {
    puts [format "PASS  %-18s %s" $rule $detail]
  } elseif {$passed} {
    puts [format "FAIL  %-18s %s, but placed_$rule stands in signoff/pending" $rule $detail]
    incr failures
  } elseif {$listed} {
    puts [format "OPEN  %-18s %s (signoff/pending)" $rule $detail]
  } else {
    puts [format "FAIL  %-18s %s" $rule $detail]
    incr failures
  }
}

# Runs one rule body. A rule that stops with an error has not been checked,
# so it counts as a miss.
proc ::rule {name body} {
  global failures
  if {[catch {uplevel #0 $body} message]} {
    puts [format "FAIL  %-18s not evaluated: %s" $name $message]
    incr failures
  }
}

proc ::microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc ::is_port {object} {
  return [string match *dbBTerm $object]
}

proc ::is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Loads reached from a net through buffers and inverters.
proc ::loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# The clock port that a clock pin traces back to, through buffers, inverters
# and clock gates.
proc ::clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net "NULL"
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  return ""
}

# ------------------------------------------------------------
# Floorplan database
# ------------------------------------------------------------

rule utilization {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
  set floorplan [[$floorplan_db getChip] getBlock]
  set core [$floorplan getCoreArea]
  set used 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[is_tap $master]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  report utilization [expr {abs($percent - $utilization_target) <= $utilization_margin}] \
    [format "%.2f%% of the core at floorplan, target %.0f%%" $percent $utilization_target]
}

# ------------------------------------------------------------
# Placed database
# ------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

rule outline {
  set aspect [expr {[$die dx] / double([$die dy])}]
  report outline [expr {abs($aspect - $aspect_target) <= $aspect_margin * $aspect_target}] \
    [format "die %.2f x %.2f um, %.3f:1" [microns $block [$die dx]] [microns $block [$die dy]] $aspect]
}

rule macros_inside {
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend outside "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  report macros_inside [expr {[llength $macros] == 9 && ![llength $outside]}] \
    "[llength $macros] macros, outside the core or overlapping: [expr {[llength $outside] ? $outside : {none}}]"
}

rule orientation {
  set turned {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  report orientation [expr {![llength $turned]}] \
    "R0 or MY only, others: [expr {[llength $turned] ? $turned : {none}}]"
}

rule macro_rows {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set tolerance [expr {round($row_tolerance * [$block getDbUnitsPerMicron])}]
  set north 0
  set south 0
  set astray {}
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    set south_role [expr {[[$inst getMaster] getName] eq "fakeram7_256x32" || [regexp {recip|src_weight} $name]}]
    if {$south_role} {
      set in_row [expr {[$box yMin] - [$core yMin] <= $tolerance}]
      incr south
    } else {
      set in_row [expr {[$core yMax] - [$box yMax] <= $tolerance}]
      incr north
    }
    if {!$in_row || [$box xMax] > $middle} {
      lappend astray $name
    }
  }
  report macro_rows [expr {$north == 4 && $south == 5 && ![llength $astray]}] \
    "$north north and $south south in the west half, out of row: [expr {[llength $astray] ? $astray : {none}}]"
}

rule channels {
  set narrowest 1e9
  set where ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set free [expr {[$core xMax] - [$box xMax]}]
    } else {
      set free [expr {[$box xMin] - [$core xMin]}]
    }
    foreach other $macros {
      set facing [$other getBBox]
      if {$other eq $inst || [$facing yMax] <= [$box yMin] || [$facing yMin] >= [$box yMax]} {
        continue
      }
      if {[$inst getOrient] eq "MY" && [$facing xMin] >= [$box xMax]} {
        set free [expr {min($free, [$facing xMin] - [$box xMax])}]
      } elseif {[$inst getOrient] ne "MY" && [$facing xMax] <= [$box xMin]} {
        set free [expr {min($free, [$box xMin] - [$facing xMax])}]
      }
    }
    if {[microns $block $free] < $narrowest} {
      set narrowest [microns $block $free]
      set where [$inst getName]
    }
  }
  report channels [expr {$narrowest >= $channel_least - 1e-6}] \
    [format "narrowest %.2f um in front of %s, least %.0f um" $narrowest $where $channel_least]
}

rule keep_outs {
  # Every macro needs a hard placement blockage over its halo, and no row may
  # reach into it. Cells themselves are legal only after detailed placement.
  set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
  set open {}
  foreach macro $macros {
    set keep [$macro getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= [$keep xMin] - $margin && [$box yMin] <= [$keep yMin] - $margin
          && [$box xMax] >= [$keep xMax] + $margin && [$box yMax] >= [$keep yMax] + $margin} {
        set covered 1
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
          && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
        set covered 0
      }
    }
    if {!$covered} {
      lappend open [$macro getName]
    }
  }
  report keep_outs [expr {![llength $open]}] \
    "$halo um halo blocked and free of rows, open: [expr {[llength $open] ? $open : {none}}]"
}

rule pin_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(s_axi_|scan_)|^(clk|rst_n)$} $name]} {
      set expected south
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set expected west
    } else {
      set expected east
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {$side ne $expected} {
      lappend wrong "$name $side"
    }
    incr count
  }
  report pin_sides [expr {![llength $wrong]}] \
    "$count signal pins, misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 9] : {none}}]"
}

rule routing_layers {
  set tech   [[ord::get_db] getTech]
  set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set config [open $::env(FLOW_CONFIG)]
  set text   [read $config]
  close $config
  regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> config_lowest
  regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> config_top
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < [$block getMinRoutingLayer] || $level > [$block getMaxRoutingLayer]} {
          lappend pin_layers "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set expected [list $lowest $top]
  report routing_layers [expr {$expected eq $signal_layers && [list $config_lowest $config_top] eq $signal_layers
                               && ![llength $pin_layers]}] \
    "signals $lowest to $top in the database, $config_lowest to $config_top in the settings, pins outside: [expr {[llength $pin_layers] ? $pin_layers : {none}}]"
}

rule supplies {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report supplies [expr {![llength $loose]}] \
    "every supply pin on its supply net, loose: [expr {[llength $loose] ? [lrange $loose 0 4] : {none}}]"
}

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain_flops $inst
  }
}

rule scan_coverage {
  # A plain flop is allowed only as a reset synchronizer stage, whose D comes
  # from a reset port or from another such stage.
  set synchronizers {}
  foreach port {rst_n s_axi_aresetn} {
    foreach load [loads_through_buffers [[$block findBTerm $port] getNet]] {
      if {[is_port $load]} {
        continue
      }
      set first [$load getInst]
      lappend synchronizers $first
      foreach next [loads_through_buffers [[$first findITerm QN] getNet]] {
        if {![is_port $next]} {
          lappend synchronizers [$next getInst]
        }
      }
    }
  }
  set unscanned {}
  foreach inst $plain_flops {
    if {$inst ni $synchronizers} {
      lappend unscanned [$inst getName]
    }
  }
  report scan_coverage [expr {![llength $unscanned]}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain ([llength $synchronizers] synchronizer stages), others: [expr {[llength $unscanned] ? [lrange $unscanned 0 4] : {none}}]"
}

rule scan_chains {
  set seen {}
  set broken {}
  set lengths {}
  set mixed {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    while {1} {
      set next {}
      set ended 0
      foreach load [loads_through_buffers $net] {
        if {$load eq $scan_out} {
          set ended 1
        } elseif {[is_port $load]} {
          continue
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {$ended && ![llength $next]} {
        break
      }
      if {[llength $next] != 1} {
        lappend broken "$chain after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $seen $inst]} {
        lappend broken "$chain loops"
        break
      }
      dict set seen $inst $chain
      incr length
      set clock [clock_source [$inst findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    set expected [expr {$chain == $axi_chain ? "s_axi_aclk" : "clk"}]
    if {$clocks ne [list $expected]} {
      lappend mixed "$chain: $clocks"
    }
  }
  set covered [dict size $seen]
  report scan_chains [expr {![llength $broken] && $covered == [llength $scan_flops]}] \
    "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $covered of [llength $scan_flops] scan flops, broken: [expr {[llength $broken] ? $broken : {none}}]"
  report chain_clocks [expr {![llength $mixed]}] \
    "chains 0 to 14 on clk and 15 on s_axi_aclk, others: [expr {[llength $mixed] ? $mixed : {none}}]"
}

if {$failures} {
  puts "PLACED CHECK FAIL: $failures rules"
  exit 1
}
puts "PLACED CHECK PASS"
