# ============================================================
# bad_inputs.tcl
# Database copies with one defect for each check
# ============================================================

# Environment: ODB, OUT_ODB and DEFECT, one of chain, fanout, slvt, gates,
# no_tree or utilization. Each copy must make exactly one check fail.

source [file join [file dirname [info script]] common.tcl]

set chain_length      48
set fanout_target     30
set slvt_target       30.0
set ungated_target    15.0
set utilization_target 75.0

proc connect_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc by_name {insts} {
  return [lsort -command [list apply {{a b} {string compare [$a getName] [$b getName]}}] $insts]
}

# ------------------------------------------------------------
# Stage balance: a buffer chain ahead of one output register
# ------------------------------------------------------------

proc add_chain {block} {
  set target ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lane_of $name] == 0 && [is_flop [$inst getMaster]] && [regexp {u_lane/out_level} $name]
        && ($target eq "" || [string compare $name [$target getName]] < 0)} {
      set target $inst
    }
  }
  if {$target eq ""} {
    error "no out_level register in lane 0"
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set location [$target getLocation]
  set pin [$target findITerm D]
  set net [$pin getNet]
  $pin disconnect
  for {set index 0} {$index < $::chain_length} {incr index} {
    set buffer [odb::dbInst_create $block $master delay_chain_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block delay_chain_${index}_y]
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts "$::chain_length buffers ahead of [plain_name [$target getName]]/D"
}

# ------------------------------------------------------------
# Lane fanout: loads of other lane feeders moved onto one
# ------------------------------------------------------------

proc lane_feeders {block} {
  set synchronizers [synchronizer_stages $block]
  set feeders {}
  foreach inst [by_name [$block getInsts]] {
    if {![is_flop [$inst getMaster]] || [lane_of [$inst getName]] >= 0 || $inst in $synchronizers} {
      continue
    }
    set leaves {}
    foreach net [output_nets $inst] {
      lappend leaves {*}[net_leaves $net]
    }
    foreach leaf $leaves {
      set pin [lindex $leaf 0]
      if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] ni {SI SE}
          && [lane_of [[$pin getInst] getName]] >= 0} {
        lappend feeders [list $inst [llength $leaves]]
        break
      }
    }
  }
  return [lsort -integer -decreasing -index 1 $feeders]
}

proc add_fanout {block} {
  set feeders [lane_feeders $block]
  if {[llength $feeders] < 2} {
    error "fewer than two lane feeders"
  }
  lassign [lindex $feeders 0] target loads
  set net [lindex [output_nets $target] 0]
  foreach feeder [lrange $feeders 1 end] {
    set donor [lindex $feeder 0]
    foreach iterm [[lindex [output_nets $donor] 0] getITerms] {
      if {$loads > $::fanout_target} {
        break
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
        set master [[$iterm getInst] getMaster]
        set moved 1
        if {[is_buffer $master] || [is_inverter $master]} {
          set moved [llength [net_leaves [lindex [output_nets [$iterm getInst]] 0]]]
        }
        $iterm disconnect
        $iterm connect $net
        incr loads $moved
      }
    }
  }
  puts "[plain_name [$target getName]] now drives $loads loads"
}

# ------------------------------------------------------------
# SLVT share: cells swapped to their SLVT twins
# ------------------------------------------------------------

proc add_slvt {block} {
  set db [ord::get_db]
  set cells {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard_cell $master]} {
      lappend cells $inst
      if {[regexp {_SL$} [$master getName]]} {
        incr slvt
      }
    }
  }
  set needed [expr {int(ceil($::slvt_target / 100.0 * [llength $cells])) - $slvt}]
  foreach inst [by_name $cells] {
    if {$needed <= 0} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr needed -1
      incr slvt
    }
  }
  puts "$slvt of [llength $cells] standard cells are SLVT"
}

# ------------------------------------------------------------
# Clock gating: gates bypassed, largest first
# ------------------------------------------------------------

proc add_ungated {block} {
  set flops 0
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
      incr flops
    } elseif {[is_clock_gate $master]} {
      set count 0
      foreach leaf [net_leaves [[$inst findITerm GCLK] getNet]] {
        set pin [lindex $leaf 0]
        if {[string match *dbITerm $pin] && [is_flop [[$pin getInst] getMaster]]} {
          incr count
        }
      }
      lappend gates [list [$inst getName] $inst $count]
    }
  }
  set gates [lsort -integer -decreasing -index 2 [lsort -index 0 $gates]]
  set bypassed 0
  set ungated 0
  foreach gate $gates {
    if {100.0 * $ungated / $flops > $::ungated_target} {
      break
    }
    set inst [lindex $gate 1]
    connect_loads [[$inst findITerm GCLK] getNet] [[$inst findITerm CLK] getNet]
    incr ungated [lindex $gate 2]
    incr bypassed
  }
  puts "$bypassed clock gates bypassed, $ungated of $flops flops taken off them"
}

# ------------------------------------------------------------
# Clock tree: every clock buffer removed
# ------------------------------------------------------------

proc remove_tree {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]] && ![is_clock_gate [$inst getMaster]]} {
      continue
    }
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$pin getNet]]
    while {$driver ne "" && [is_buffer [$driver getMaster]]} {
      if {$driver in $buffers} {
        break
      }
      lappend buffers $driver
      set driver [net_driver [[input_pin $driver] getNet]]
    }
  }
  foreach buffer $buffers {
    set output [lindex [output_nets $buffer] 0]
    set input  [[input_pin $buffer] getNet]
    connect_loads $output $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "[llength $buffers] clock buffers removed"
}

# ------------------------------------------------------------
# Utilization: unconnected cells added inside the core
# ------------------------------------------------------------

proc add_area {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_standard_cell $master]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set needed [expr {$::utilization_target / 100.0 * [$core dx] * [$core dy] - $used}]
  set count [expr {int(ceil($needed / $area))}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master filler_load_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "$count unconnected [$master getName] added"
}

# ------------------------------------------------------------
# Copy
# ------------------------------------------------------------

set block  [load_database]
set defect [required_env DEFECT]
switch -- $defect {
  chain       { add_chain $block }
  fanout      { add_fanout $block }
  slvt        { add_slvt $block }
  gates       { add_ungated $block }
  no_tree     { remove_tree $block }
  utilization { add_area $block }
  default     { error "unknown defect $defect" }
}
write_db [required_env OUT_ODB]
