# ============================================================
# clone_lane_drivers.tcl
# Clones of lane feeder flops above 24 loads
# ============================================================

# Sourced after detailed placement with the design loaded, or run alone
# with ODB and OUT_ODB in the environment. The flow sources hooks inside a
# proc, so everything lives in a namespace.

source [file join [file dirname [info script]] netlist.tcl]

# A flop and its clones form one piece of its scan chain, and each drives
# the next one's scan input, so a cluster leaves room for that load.
namespace eval lane_clone {
  namespace import ::netlist::*
  variable load_limit    24
  variable cluster_limit 23
  variable passes        4
  variable touched       {}
}

# ------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------

proc lane_clone::by_name {insts} {
  return [lsort -command [list apply {{a b} {string compare [$a getName] [$b getName]}}] $insts]
}

proc lane_clone::tree {inst} {
  set leaves    {}
  set buffers   {}
  set inverters {}
  foreach net [output_nets $inst] {
    lassign [buffer_tree $net] net_leaves net_buffers net_inverters
    lappend leaves    {*}$net_leaves
    lappend buffers   {*}$net_buffers
    lappend inverters {*}$net_inverters
  }
  return [list $leaves [by_name [lsort -unique $buffers]] [by_name [lsort -unique $inverters]]]
}

# Flops outside the lanes whose tree reaches a lane input other than a scan
# pin, as {name loads} sorted by name. A synchronizer stage may feed only
# its next stage, so it is never cloned.
proc lane_clone::lane_feeders {block} {
  set synchronizers [synchronizer_stages $block]
  set feeders {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]] || [lane_of [$inst getName]] >= 0 || $inst in $synchronizers} {
      continue
    }
    set leaves [lindex [tree $inst] 0]
    foreach leaf $leaves {
      set pin [lindex $leaf 0]
      if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] ni {SI SE}
          && [lane_of [[$pin getInst] getName]] >= 0} {
        lappend feeders [list [$inst getName] [llength $leaves]]
        break
      }
    }
  }
  return [lsort -index 0 $feeders]
}

proc lane_clone::over_limit {feeders} {
  variable load_limit
  set over {}
  foreach feeder $feeders {
    if {[lindex $feeder 1] > $load_limit} {
      lappend over $feeder
    }
  }
  return $over
}

# ------------------------------------------------------------
# Clusters of leaf loads
# ------------------------------------------------------------

proc lane_clone::leaf_point {pin} {
  lassign [$pin getAvgXY] valid x y
  if {!$valid} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Leaves are {sort_name x y pin parity}.
proc lane_clone::centroid {leaves} {
  set x 0.0
  set y 0.0
  foreach leaf $leaves {
    set x [expr {$x + [lindex $leaf 1]}]
    set y [expr {$y + [lindex $leaf 2]}]
  }
  return [list [expr {round($x / [llength $leaves])}] [expr {round($y / [llength $leaves])}]]
}

# Splits leaves into equal parts of at most the limit, by halving along the
# longer side of their bounding box.
proc lane_clone::bisect {leaves} {
  variable cluster_limit
  set count [llength $leaves]
  set parts [expr {($count + $cluster_limit - 1) / $cluster_limit}]
  if {$parts <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $leaves]]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {$count * $first_parts / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$first_count - 1}]]] \
                 [bisect [lrange $sorted $first_count end]]]
}

# Clusters of at most the limit. Each lane's loads are split on their own,
# so that a clone serves one lane, and neighbouring small groups are then
# joined while they fit. The cluster nearest the original comes first.
# Scan inputs are left out, since they move to the end of the clones.
proc lane_clone::clusters {inst leaves} {
  variable cluster_limit
  set groups [dict create]
  foreach leaf $leaves {
    lassign $leaf pin parity
    if {[[$pin getMTerm] getName] eq "SI"} {
      continue
    }
    lassign [leaf_point $pin] x y
    set entry [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $x $y $pin $parity]
    dict lappend groups [lane_of [[$pin getInst] getName]] $entry
  }

  set units {}
  foreach group [lsort -integer [dict keys $groups]] {
    foreach part [bisect [dict get $groups $group]] {
      lappend units $part
    }
  }

  # join neighbours in the order of their centres, south to north
  set ordered {}
  foreach unit $units {
    lassign [centroid $unit] x y
    lappend ordered [list $y $x $unit]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set joined {}
  set current {}
  foreach unit $ordered {
    set part [lindex $unit 2]
    if {[llength $current] && [llength $current] + [llength $part] <= $cluster_limit} {
      set current [concat $current $part]
    } else {
      if {[llength $current]} {
        lappend joined $current
      }
      set current $part
    }
  }
  if {[llength $current]} {
    lappend joined $current
  }

  set box [$inst getBBox]
  set home_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set home_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home 0
  set nearest ""
  set index 0
  foreach cluster $joined {
    lassign [centroid $cluster] x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set home $index
    }
    incr index
  }
  return [concat [list [lindex $joined $home]] [lreplace $joined $home $home]]
}

# ------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------

proc lane_clone::place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Drives the leaves of one cluster from a flop output net. Leaves seen
# through an odd number of inverters get one new inverter at their centre.
proc lane_clone::drive {block net leaves inverter_master inverter_name} {
  variable touched
  set inverted {}
  foreach leaf $leaves {
    set pin [lindex $leaf 3]
    if {[lindex $leaf 4]} {
      lappend inverted $leaf
    } elseif {[string match *dbITerm $pin]} {
      $pin connect $net
    }
  }
  lappend touched [$net getName]
  if {![llength $inverted]} {
    return
  }
  set inverter [odb::dbInst_create $block $inverter_master $inverter_name]
  set output [odb::dbNet_create $block ${inverter_name}_y]
  place_at $inverter [centroid $inverted]
  foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach leaf $inverted {
    [lindex $leaf 3] connect $output
  }
  lappend touched [$output getName]
}

# Timer object of a database instance, checked by name and identity.
proc lane_clone::timer_cells {insts} {
  set cells {}
  foreach inst $insts {
    set cell [get_cells -quiet [string map {\\ ""} [$inst getName]]]
    if {[llength $cell] != 1 || [sta::sta_to_db_inst $cell] ne $inst} {
      error "no timer instance for [$inst getName]"
    }
    lappend cells $cell
  }
  return $cells
}

proc lane_clone::clone_flop {block inst} {
  set name [$inst getName]

  # Remove the buffer tree. remove_buffers with no instance strips every
  # buffer in the design, so it is called only with this tree's buffers.
  lassign [tree $inst] leaves buffers inverters
  if {[llength $buffers]} {
    set cells [timer_cells $buffers]
    if {[llength $cells] != [llength $buffers] || ![llength $cells]} {
      error "buffer lookup failed below $name"
    }
    remove_buffers {*}$cells
  }

  # Take the leaves off the tree, and delete what remains of it: inverters,
  # and any buffer that remove_buffers kept.
  set removed [llength $buffers]
  lassign [tree $inst] leaves buffers inverters

  # new inverters take the widest master of the old ones
  set inverter_master ""
  foreach inverter $inverters {
    set master [$inverter getMaster]
    if {$inverter_master eq "" || [$master getWidth] > [$inverter_master getWidth]} {
      set inverter_master $master
    }
  }
  foreach leaf $leaves {
    if {[string match *dbBTerm [lindex $leaf 0]]} {
      error "$name drives port [[lindex $leaf 0] getName]"
    }
    if {[lindex $leaf 1] && $inverter_master eq ""} {
      error "inverted load below $name without an inverter"
    }
  }
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach cell [concat $buffers $inverters] {
    set nets [output_nets $cell]
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $cell
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }

  # The original drives the first cluster, each clone one more. The
  # original's input nets gain the clones as loads.
  variable touched
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    error "$name has no QN output"
  }
  set clusters [clusters $inst $leaves]
  drive $block [$output getNet] [lindex $clusters 0] $inverter_master ${name}_inv0

  # Each clone shifts from the one before it, and the last one takes over
  # the original's place in the chain. The chain's polarity may change.
  set chain [$output getNet]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] ${name}_clone$index]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $net ne "NULL" && $pin ne "SI"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm SI] connect $chain
    set net [odb::dbNet_create $block ${name}_clone${index}_qn]
    [$clone findITerm QN] connect $net
    place_at $clone [centroid $cluster]
    drive $block $net $cluster $inverter_master ${name}_inv$index
    set chain $net
  }
  foreach leaf $leaves {
    set pin [lindex $leaf 0]
    if {[[$pin getMTerm] getName] eq "SI"} {
      $pin connect $chain
    }
  }
  lappend touched [$chain getName]
  return [list [llength $leaves] $removed [llength $inverters] $index \
               [lmap cluster $clusters {llength $cluster}]]
}

# ------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------

# Timer nets of database net names, checked by identity. A later pass may
# have deleted a net, so nets are kept by name.
proc lane_clone::timer_nets {block names} {
  set found {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set candidate [get_nets -quiet [string map {\\ ""} $name]]
    if {[llength $candidate] == 1 && [sta::sta_to_db_net $candidate] eq $net} {
      lappend found $candidate
    }
  }
  return $found
}

proc lane_clone::driver_pins {nets} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  return $pins
}

# Worst setup slack in ps through the given pins, at the slow corner when
# the flow has several.
proc lane_clone::worst_slack {{pins {}}} {
  set options [list -path_delay max -group_path_count 1 -sort_by_slack]
  if {"slow" in [sta::scenes]} {
    lappend options -scenes slow
  }
  if {[llength $pins]} {
    lappend options -through $pins
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc lane_clone::summary {label block pins} {
  variable load_limit
  set feeders [lane_feeders $block]
  set over [over_limit $feeders]
  set worst [lindex [lsort -integer -decreasing -index 1 $feeders] 0]
  puts [format "%-7s %3d flops feed the lanes, %3d over %d, worst %4d loads, WNS %s ps, through the clone sites %s ps" \
          $label [llength $feeders] [llength $over] $load_limit [lindex $worst 1] [worst_slack] [worst_slack $pins]]
}

proc lane_clone::output_pins {block names} {
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend pins {*}[driver_pins [timer_nets $block [lmap net [output_nets $inst] {$net getName}]]]
  }
  return $pins
}

# ------------------------------------------------------------
# Cloning
# ------------------------------------------------------------

proc lane_clone::run {} {
  variable passes
  variable touched
  set touched {}

  set alone [expr {[ord::get_db_block] eq "NULL"}]
  if {$alone} {
    read_db $::env(ODB)
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach library [glob $library_dir/*SS*.lib*] {
      if {[string match *SRAM* $library] || [string match *FAKE* $library]} {
        continue
      }
      read_liberty $library
    }
    foreach library [glob $library_dir/fakeram*.lib] {
      read_liberty $library
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set here [pwd]
    cd [file normalize [file join [file dirname [info script]] .. ..]]
    read_sdc constraints/rivoli_qrm_flow.sdc
    cd $here
  }
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set over [lane_feeders $block]
  set over [over_limit $over]
  puts ""
  summary before $block [output_pins $block [lmap feeder $over {lindex $feeder 0}]]
  if {![llength $over]} {
    puts "no lane feeder over the limit, nothing cloned"
    if {$alone} {
      write_db $::env(OUT_ODB)
    }
    return
  }

  # A later pass clones any flop that is still over the limit.
  set clones 0
  for {set pass 1} {$pass <= $passes && [llength $over]} {incr pass} {
    puts ""
    puts "pass $pass"
    puts [format "%-6s %-8s %-8s %-7s %-20s %s" loads buffers invert clones cluster flop]
    foreach feeder $over {
      set inst [$block findInst [lindex $feeder 0]]
      lassign [clone_flop $block $inst] loads buffers inverters added sizes
      incr clones $added
      puts [format "%-6d %-8d %-8d %-7d %-20s %s" $loads $buffers $inverters $added [join $sizes /] \
              [string map {\\ ""} [lindex $feeder 0]]]
    }
    set over [over_limit [lane_feeders $block]]
  }
  if {[llength $over]} {
    error "[llength $over] lane feeders still over the limit after $passes passes"
  }

  # new cells take their supplies from the block's global connections
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set nets [timer_nets $block $touched]
  set pins [driver_pins $nets]
  puts ""
  puts "$clones clones, [llength $nets] nets touched"
  summary cloned $block $pins

  # repair_design takes no net list, so its per-net repair runs on the
  # touched nets. It changes only nets with slew, load or fanout misses.
  foreach net $nets {
    rsz::repair_net_cmd $net 0 0.0 0.0
  }
  estimate_parasitics -placement

  # Setup repair of each failing path through a touched net. The endpoints
  # are taken first, because every repair invalidates the path objects.
  set pins [driver_pins [timer_nets $block $touched]]
  set scenes {}
  if {"slow" in [sta::scenes]} {
    set scenes [list -scenes slow]
  }
  set ends [find_timing_paths -through $pins -path_delay max -sort_by_slack -slack_max 0 \
              -group_path_count 10000 -endpoint_path_count 1 {*}$scenes]
  set endpoints [lmap end $ends {get_property $end endpoint}]
  puts "setup repair on [llength $endpoints] failing endpoints through touched nets"
  foreach endpoint $endpoints {
    rsz::repair_setup_pin $endpoint
  }
  detailed_placement
  estimate_parasitics -placement

  puts ""
  summary after $block [driver_pins [timer_nets $block $touched]]

  if {$alone} {
    write_db $::env(OUT_ODB)
  }
}

lane_clone::run
