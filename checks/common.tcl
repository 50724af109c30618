# ============================================================
# common.tcl
# Loading, cell classes and verdicts of the database checks
# ============================================================

set ::project_root [file normalize [file join [file dirname [info script]] ..]]
set ::misses       0

# ------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------

proc figure {key value} {
  puts "FIGURE $key $value"
}

proc verdict {key passed detail} {
  if {$passed} {
    puts "PASS $key $detail"
  } else {
    puts "FAIL $key $detail"
    incr ::misses
  }
}

# Runs a check body at global level, which may end early by return. A body
# that stops with an error has not measured anything, so each of its keys
# fails.
proc run_check {keys body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    foreach key $keys {
      puts "FAIL $key not evaluated: [lindex [split $message \n] 0]"
    }
    exit 1
  }
  if {$::misses} {
    exit 1
  }
  exit 0
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set path [required_env $name]
  if {![file isfile $path]} {
    error "$name file $path does not exist"
  }
  return $path
}

# ------------------------------------------------------------
# Cell classes and netlist walks
# ------------------------------------------------------------

source [file join $::project_root flow scripts netlist.tcl]
namespace import netlist::*

# fill, decap, tap and end cells
proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                || [string match ENDCAP* [$master getType]]}]
}

proc is_standard_cell {master} {
  return [expr {![$master isBlock] && ![is_physical_only $master]}]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# A register clock pin driven by a buffer or inverter shows a built tree.
proc clock_tree_built {block} {
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$pin getNet]]
    if {$driver ne "" && ([is_buffer [$driver getMaster]] || [is_inverter [$driver getMaster]])} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------
# Loading
# ------------------------------------------------------------

proc load_database {} {
  read_db [required_file ODB]
  return [ord::get_db_block]
}

proc corner_libraries {corner block} {
  set directory [required_env FLOW_HOME]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {![llength $found]} {
        error "no $group $vt library at $corner"
      }
      lappend libraries [lindex $found 0]
    }
  }

  # SRAM macros have one typical view, read at every corner
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macros} {
      lappend macros [$master getName]
    }
  }
  foreach macro [lsort $macros] {
    if {![file isfile $directory/$macro.lib]} {
      error "no Liberty view of macro $macro"
    }
    lappend libraries $directory/$macro.lib
  }
  return $libraries
}

# Liberty of one corner, the flow constraints and parasitics. SPEF is read
# when given, otherwise wires are estimated from placement.
proc load_timing {block corner} {
  foreach library [corner_libraries $corner $block] {
    read_liberty $library
  }
  source [required_env FLOW_HOME]/platforms/asap7/setRC.tcl

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [required_file SPEF]
    puts "note: parasitics from [file tail $::env(SPEF)]"
  } else {
    estimate_parasitics -placement
    puts "note: no SPEF given, parasitics estimated from placement"
  }

  # after the parasitics, since the port budgets' reference register is
  # chosen from the clock arrivals
  set ::clock_tree_built [clock_tree_built $block]
  set here [pwd]
  cd $::project_root
  read_sdc constraints/rivoli_qrm_flow.sdc
  cd $here
  puts "note: corner $corner, clocks [expr {$::clock_tree_built ? {propagated} : {ideal, no clock tree}}]"
}
