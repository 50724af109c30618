# ============================================================
# handoff_reload.tcl
# Port timing of the hand-off views against the routed block
# ============================================================

# Environment: STAGE (signed, flat or model), CORNER, MODE, HANDOFF, WORK;
# ODB for the two flat stages, SIGNOFF_TIMING for signed; LIB and LEF may
# replace the views for the model stage.

source [file join [file dirname [info script]] common.tcl]
source [file join $::project_root flow scripts gate_arcs.tcl]

# ------------------------------------------------------------
# Tolerances
# ------------------------------------------------------------

# Both sides are timed with ideal input drive, as the model was written.
# What is left is the model's lumped output load. qpmap_ready, behind 20 fF
# and 54 ps of wire on run4, comes out 5.3 ps early at SS and 7.4 ps at FF,
# and every other port check agrees within 2.1 ps. 8 ps covers that wire
# and still catches an arc moved by 20 ps.
set model_tolerance 8.0

# The signed stage runs the sign-off constraints on the hand-off SPEF and
# must reproduce the sign-off report to its printed digits.
set signoff_tolerance 0.5

# bounded by a maximum delay that ignores clock latency
set reset_ports {rst_n s_axi_aresetn}

# ports that the model of each mode is compared on
set model_ports [dict create func * shift {scan_in* scan_out*}]

set stage  [required_env STAGE]
set corner [required_env CORNER]
set mode   [required_env MODE]
set views  [required_env HANDOFF]
set work   [required_env WORK]
set key    handoff_${stage}_${mode}_$corner

# ------------------------------------------------------------
# Measurements
# ------------------------------------------------------------

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Worst setup and hold slack of every data port, over all its paths.
proc port_slacks {patterns} {
  set clocks [clock_ports]
  set rows {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clocks} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set rows "$direction $name $check" $worst
      }
    }
  }
  if {![dict size $rows]} {
    error "no constrained port path on [join $patterns]"
  }
  return $rows
}

proc worst_of {rows direction check} {
  set worst ""
  dict for {name slack} $rows {
    if {[lindex $name 1] in $::reset_ports} {
      continue
    }
    if {[lindex $name 0] eq $direction && [lindex $name 2] eq $check && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Largest difference between two sets of port checks, of one kind or of
# every kind that the model represents. An output's hold is left out of the
# latter, because write_timing_model writes a single clock-to-output arc
# from the latest path. The reset inputs are left out of both, because
# their bound ignores clock latency, which a setup arc cannot express.
proc largest_gap {flat model {direction ""} {check ""}} {
  set worst 0.0
  set count 0
  set detail "none compared"
  dict for {name slack} $flat {
    lassign $name port_direction port port_check
    if {$direction ne ""} {
      if {$port_direction ne $direction || $port_check ne $check} {
        continue
      }
    } elseif {($port_direction eq "output" && $port_check eq "hold") || $port in $::reset_ports} {
      continue
    }
    if {![dict exists $model $name]} {
      continue
    }
    set gap [expr {abs([dict get $model $name] - $slack)}]
    incr count
    if {$gap >= $worst} {
      set worst $gap
      set detail "$name [format %.2f $slack] ps flat, [format %.2f [dict get $model $name]] ps model"
    }
  }
  return [list $worst $detail $count]
}

proc write_rows {path rows} {
  set file [open $path w]
  dict for {name value} $rows {
    puts $file "$name\t$value"
  }
  close $file
}

proc read_rows {path} {
  set file [open $path]
  set rows {}
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^([^\t]+)\t(-?[0-9.eE+-]+)$} $line -> name value]} {
      close $file
      error "unparsed line in $path: $line"
    }
    dict set rows $name $value
  }
  close $file
  return $rows
}

proc corner_liberty {corner block} {
  set directory [file join $::work liberty]
  file mkdir $directory
  foreach library [corner_libraries $corner $block] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library [unconditional_gate_arcs $library $directory]
    }
    read_liberty $library
  }
}

# ------------------------------------------------------------
# Flat block
# ------------------------------------------------------------

proc load_flat {corner views} {
  set block [load_database]
  corner_liberty $corner $block
  read_spef [required_file_path $views/rivoli_qrm_$corner.spef]
  set ::clock_tree_built 1
}

proc required_file_path {path} {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
  return $path
}

# Port budgets count from a register's clock pin in the sign-off SDC, which
# a Liberty top cannot name. The flat stage reads the same SDC with each
# reference pin replaced by the clock's mean register arrival (added to
# input delays, taken from output delays) and without derates, which the
# model does not carry. The driving cell is kept aside and applied after
# the ideal-drive figures, since the model was written with ideal drive.
proc mean_arrival_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {![info exists ::mean_arrival($clock)]} {
      set ::mean_arrival($clock) [mean_clock_arrival $clock]
      puts "note: mean arrival of $clock [format %.2f $::mean_arrival($clock)] ps"
    }
    set args [lreplace $args $at [expr {$at + 1}]]
    set delay [lindex $args end-1]
    set shift [expr {$command eq "set_input_delay" ? $::mean_arrival($clock) : -$::mean_arrival($clock)}]
    set args [lreplace $args end-1 end-1 [expr {$delay + $shift}]]
  }
  sdc_$command {*}$args
}

proc kept_driving_cell {args} {
  set ports [lmap port [lindex $args end] {get_full_name $port}]
  lappend ::driving_cells "set_driving_cell [lrange $args 0 end-1] \[get_ports [list $ports]\]"
}

proc read_budgets {mode} {
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} "mean_arrival_delay $command {*}\$args"
  }
  rename set_timing_derate sdc_set_timing_derate
  proc set_timing_derate {args} {}
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {kept_driving_cell {*}$args}
  set ::driving_cells {}

  cd $::project_root
  read_sdc constraints/rivoli_qrm_$mode.sdc

  foreach command {set_input_delay set_output_delay set_timing_derate set_driving_cell} {
    rename $command {}
    rename sdc_$command $command
  }
  if {![array size ::mean_arrival]} {
    error "the SDC names no reference pin"
  }
  if {![llength $::driving_cells]} {
    error "the SDC sets no driving cell"
  }
  set_drive 0 [all_inputs]
}

# ------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------

# Port paths of the sign-off setup and hold reports, as start, end, check
# and slack in ps. A path from a register is named by its output port.
proc signoff_paths {directory} {
  set paths {}
  foreach {report check} {setup.rpt setup hold.rpt hold} {
    set file [open [required_file_path $directory/$report]]
    set blocks 0
    foreach line [split [read $file] \n] {
      if {[regexp {^Startpoint: (\S+)( \(input port)?} $line -> start input]} {
        set from_port [expr {$input ne ""}]
        set end ""
        set pin ""
        incr blocks
      } elseif {[regexp {^Endpoint: (\S+)( \(output port)?} $line -> end_name output]} {
        set to_port [expr {$output ne ""}]
      } elseif {[regexp {[v^] (\S+) \(} $line -> last]} {
        set pin $last
      } elseif {[regexp {data arrival time} $line] && $end eq ""} {
        set end $pin
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        if {$end eq ""} {
          close $file
          error "unparsed path from $start in $directory/$report"
        }
        if {$to_port} {
          lappend paths [list "" $end_name $check [expr {$slack * 1000.0}]]
        } elseif {$from_port} {
          lappend paths [list $start $end $check [expr {$slack * 1000.0}]]
        }
      }
    }
    close $file
    if {!$blocks} {
      error "no path in $directory/$report"
    }
  }
  return $paths
}

# ------------------------------------------------------------
# Model top
# ------------------------------------------------------------

# A top with every pin of the abstract wired to a port of its own name.
proc write_top {master path} {
  set buses {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend buses $name $index
  }
  set ports [lsort [dict keys $buses]]
  set file [open $path w]
  puts $file "module rivoli_qrm_top ([join $ports {, }]);"
  foreach port $ports {
    set indices [dict get $buses $port]
    set range ""
    if {[lindex $indices 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $file "  [dict get $directions $port] $range$port;"
  }
  puts $file "  rivoli_qrm u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $file "endmodule"
  close $file
}

# Pin layers and rectangles of the abstract against the routed block.
proc compare_pins {master pins_file} {
  set expected [read_pin_list $pins_file]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
    dict set found [$mterm getName] [lsort $shapes]
  }
  set wrong {}
  dict for {name shapes} $expected {
    if {![dict exists $found $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $found $name] ne $shapes} {
      lappend wrong "$name at [dict get $found $name], routed at $shapes"
    }
  }
  dict for {name shapes} $found {
    if {![dict exists $expected $name]} {
      lappend wrong "$name not in the routed block"
    }
  }
  verdict handoff_lef_pins [expr {![llength $wrong]}] \
    "[dict size $found] pins against [dict size $expected] of the routed block[expr {[llength $wrong] ? ", [llength $wrong] differ: [lindex $wrong 0]" : ", all on the same layer and rectangle"}]"
}

proc write_pin_list {block path} {
  set units [$block getDbUnitsPerMicron]
  set file [open $path w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
    puts $file "[$bterm getName]\t[join [lsort $shapes] ,]"
  }
  close $file
}

proc read_pin_list {path} {
  set file [open [required_file_path $path]]
  set pins {}
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+)\t(.+)$} $line -> name shapes]} {
      close $file
      error "unparsed line in $path: $line"
    }
    dict set pins $name [split $shapes ,]
  }
  close $file
  return $pins
}

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------

run_check $key {
  file mkdir $work
  if {![dict exists $model_ports $mode]} {
    error "no model ports for mode $mode"
  }
  set ports [dict get $model_ports $mode]

  switch $stage {
    signed {
      # sign-off constraints as they are, on the hand-off parasitics
      load_flat $corner $views
      cd $::project_root
      read_sdc constraints/rivoli_qrm_$mode.sdc

      set paths [signoff_paths [required_env SIGNOFF_TIMING]]
      if {![llength $paths]} {
        error "the sign-off reports hold no port path"
      }
      set worst_gap 0.0
      set detail ""
      foreach path $paths {
        lassign $path start end check reported
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        if {$start eq ""} {
          set found [find_timing_paths -to [get_ports $end] -path_delay $delay]
        } else {
          set found [find_timing_paths -from [get_ports $start] -to [get_pins $end] -path_delay $delay]
        }
        if {![llength $found]} {
          error "no path from $start to $end in the flat block"
        }
        set slack [get_property [lindex $found 0] slack]
        set gap [expr {abs($slack - $reported)}]
        puts [format "%-6s %-70s %9.2f %9.2f" $check "$start -> $end" $reported $slack]
        if {$gap >= $worst_gap} {
          set worst_gap $gap
          set detail "$start to $end, $check [format %.2f $reported] ps reported, [format %.2f $slack] ps here"
        }
      }
      figure ${key}_gap_ps [format %.2f $worst_gap]
      verdict $key [expr {$worst_gap <= $::signoff_tolerance}] \
        "[llength $paths] port paths of the sign-off reports, largest difference [format %.2f $worst_gap] ps ($detail), at most $::signoff_tolerance ps"
      write_rows $work/signed_${mode}_$corner.tsv [port_slacks $ports]
    }

    flat {
      load_flat $corner $views
      read_budgets $mode

      # the top has a name of its own
      write_sdc -no_timestamp -digits 4 $work/flat_${mode}_$corner.sdc
      set source [open $work/flat_${mode}_$corner.sdc]
      set target [open $work/top_${mode}_$corner.sdc w]
      foreach line [split [read $source] \n] {
        if {![string match current_design* $line]} {
          puts $target $line
        }
      }
      close $source
      close $target
      set target [open $work/drive_${mode}_$corner.sdc w]
      puts $target [join $::driving_cells \n]
      close $target

      write_pin_list [ord::get_db_block] $work/pins.tsv
      write_rows $work/flat_ideal_${mode}_$corner.tsv [port_slacks $ports]
      source $work/drive_${mode}_$corner.sdc
      write_rows $work/flat_driven_${mode}_$corner.tsv [port_slacks $ports]
    }

    model {
      set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views/rivoli_qrm.lef"}]
      set lib [expr {[info exists ::env(LIB)] ? $::env(LIB) : "$views/rivoli_qrm_${mode}_$corner.lib"}]
      set directory [required_env FLOW_HOME]/platforms/asap7
      read_lef [required_file_path [lindex [glob -nocomplain $directory/lef/asap7_tech_1x_*.lef] 0]]
      read_lef [required_file_path $lef]
      read_liberty [required_file_path $lib]
      read_liberty [required_file_path [lindex [glob -nocomplain $directory/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]]

      set master [[ord::get_db] findMaster rivoli_qrm]
      if {$master eq "NULL"} {
        error "$lef has no macro rivoli_qrm"
      }
      compare_pins $master $work/pins.tsv

      write_top $master $work/top_${mode}_$corner.v
      read_verilog $work/top_${mode}_$corner.v
      link_design rivoli_qrm_top
      read_sdc [required_file_path $work/top_${mode}_$corner.sdc]

      set model [port_slacks $ports]
      source [required_file_path $work/drive_${mode}_$corner.sdc]
      set model_driven [port_slacks $ports]
      write_rows $work/model_ideal_${mode}_$corner.tsv $model
      write_rows $work/model_driven_${mode}_$corner.tsv $model_driven
      set flat [read_rows [required_file_path $work/flat_ideal_${mode}_$corner.tsv]]
      set flat_driven [read_rows [required_file_path $work/flat_driven_${mode}_$corner.tsv]]
      set signed [read_rows [required_file_path $work/signed_${mode}_$corner.tsv]]

      # every port check of the flat block, and no other, at the top
      set missing {}
      dict for {name slack} $flat {
        if {![dict exists $model $name]} {
          lappend missing "$name (flat only)"
        }
      }
      dict for {name slack} $model {
        if {![dict exists $flat $name]} {
          lappend missing "$name (model only)"
        }
      }
      verdict ${key}_checks [expr {![llength $missing]}] \
        "[dict size $model] port checks in the model, [dict size $flat] in the flat block[expr {[llength $missing] ? ", [llength $missing] unmatched: [lrange $missing 0 2]" : ""}]"

      # worst of each kind, as integration reads them, beside the figure
      # under the sign-off constraints with derates
      foreach {direction check} {input setup input hold output setup output hold} {
        set label ${direction}_$check
        set flat_worst [worst_of $flat $direction $check]
        set model_worst [worst_of $model $direction $check]
        set signed_worst [worst_of $signed $direction $check]
        if {$flat_worst eq "" || $model_worst eq "" || $signed_worst eq ""} {
          verdict ${key}_$label 0 "no $direction $check path in one of model, flat block and sign-off constraints"
          continue
        }
        figure ${key}_${label}_ps "model [format %.2f $model_worst] flat [format %.2f $flat_worst] signed [format %.2f $signed_worst]"
        if {$label ne "output_hold"} {
          set gap [expr {abs($model_worst - $flat_worst)}]
          verdict ${key}_$label [expr {$gap <= $::model_tolerance}] \
            "worst $direction $check slack [format %.2f $model_worst] ps model, [format %.2f $flat_worst] ps flat, difference [format %.2f $gap] ps, at most $::model_tolerance ps"
        }
      }

      # every port check apart
      lassign [largest_gap $flat $model] gap detail count
      figure ${key}_gap_ps [format %.2f $gap]
      verdict $key [expr {$count && $gap <= $::model_tolerance}] \
        "largest difference of a port check [format %.2f $gap] ps ($detail), over $count checks, at most $::model_tolerance ps"
      lassign [largest_gap $flat_driven $model_driven] gap detail
      figure ${key}_driven_gap_ps "[format %.2f $gap] ($detail)"
      lassign [largest_gap $flat $model output hold] gap detail
      figure ${key}_output_hold_gap_ps "[format %.2f $gap] ($detail)"
    }

    default {
      error "unknown stage $stage"
    }
  }
}
