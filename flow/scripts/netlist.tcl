# ============================================================
# netlist.tcl
# Cell classes and buffer-tree walks of the database
# ============================================================

namespace eval netlist {
  namespace export *
}

# ------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------

proc netlist::is_buffer {master} {
  return [regexp {^(BUF|HB|CKBUF)} [$master getName]]
}

proc netlist::is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc netlist::is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc netlist::is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $master]}]
}

# Lane index of an instance name, or -1 outside the lanes. The database
# escapes the brackets of generate blocks, the timer does not.
proc netlist::lane_of {name} {
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane[./]} $name -> lane]} {
    return $lane
  }
  return -1
}

# ------------------------------------------------------------
# Nets
# ------------------------------------------------------------

proc netlist::output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc netlist::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tree below a net through buffers and inverters: the leaf input pins and
# output ports, each with its number of inversions modulo 2, then the
# buffers and the inverters passed on the way.
proc netlist::buffer_tree {net {parity 0}} {
  set leaves    {}
  set buffers   {}
  set inverters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      lappend buffers $inst
      set next $parity
    } elseif {[is_inverter $master]} {
      lappend inverters $inst
      set next [expr {1 - $parity}]
    } else {
      lappend leaves [list $iterm $parity]
      continue
    }
    foreach output [output_nets $inst] {
      lassign [buffer_tree $output $next] below_leaves below_buffers below_inverters
      lappend leaves    {*}$below_leaves
      lappend buffers   {*}$below_buffers
      lappend inverters {*}$below_inverters
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves [list $bterm $parity]
    }
  }
  return [list $leaves $buffers $inverters]
}

proc netlist::net_leaves {net {parity 0}} {
  return [lindex [buffer_tree $net $parity] 0]
}

# The cell that drives an input pin, looked up through buffers and
# inverters, or "port" for an input port.
proc netlist::pin_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {![is_buffer $master] && ![is_inverter $master]} {
      return $driver
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Reset synchronizer stages: flops without scan whose D comes from an input
# port or from another such stage.
proc netlist::synchronizer_stages {block} {
  set plain {}
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [$inst findITerm SI] eq "NULL" && [$inst findITerm D] ne "NULL"} {
      lappend plain $inst
    }
  }
  set stages {}
  set found 1
  while {$found} {
    set found 0
    foreach inst $plain {
      if {$inst ni $stages && [pin_source [$inst findITerm D]] in [list port {*}$stages]} {
        lappend stages $inst
        set found 1
      }
    }
  }
  return $stages
}
