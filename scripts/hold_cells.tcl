# ==============================================================================
# hold_cells.tcl : hold cells of a layout counted by class
# ==============================================================================
# Environment: CAB_DB (database to read), CAB_LIBS (Liberty files for the
# leakage column, optional).

read_db $::env(CAB_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "HOLD FAIL $message"
  exit 1
}

# Cells that hold repair and the ECO stage put in carry the repair's name
proc hold_cell {inst} {
  string match hold* [$inst getName]
}

proc buffer_like {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Source of a hold cell: up through buffers to a port or the first cell that
# is not a buffer
proc source_of {inst} {
  set net [input_net $inst]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![buffer_like $driver]} {
      return [list cell [$driver getName]]
    }
    set net [input_net $driver]
  }
  return [list none ""]
}

# Sinks of a hold cell: down through buffers to pins of other cells and ports
proc sinks_of {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend sinks [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[buffer_like $load]} {
          lappend next [output_net $load]
        } else {
          lappend sinks [list pin [$load getName] [[$iterm getMTerm] getName] \
                           [[$load getMaster] isBlock]]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
set classes {{H2D inputs} {other inputs} {outputs} {scan shift} {macro inputs} {internal}}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set masters {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  lassign [source_of $inst] kind name
  set sinks [sinks_of $inst]
  set scan 0
  set macro 0
  set output 0
  foreach sink $sinks {
    lassign $sink sink_kind sink_name sink_pin sink_block
    if {$sink_kind eq "port"} {
      set output 1
    } elseif {$sink_block} {
      set macro 1
    } elseif {$sink_pin eq "SI"} {
      set scan 1
    }
  }
  if {$kind eq "port" && [string match h2d_* $name]} {
    set class {H2D inputs}
  } elseif {$kind eq "port" && [string match test_scan_in* $name]} {
    set class {scan shift}
  } elseif {$kind eq "port"} {
    set class {other inputs}
  } elseif {$output} {
    set class {outputs}
  } elseif {$scan} {
    set class {scan shift}
  } elseif {$macro} {
    set class {macro inputs}
  } else {
    set class {internal}
  }
  dict incr count $class
  set master [$inst getMaster]
  dict set area $class [expr {[dict get $area $class] \
                                + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr masters [$master getName]
}

set total 0
foreach class $classes {
  incr total [dict get $count $class]
  puts [format "HOLD class %-14s %6d cells %8.1f um2" $class [dict get $count $class] [dict get $area $class]]
}
dict for {master number} $masters {
  puts [format "HOLD master %-22s %6d" $master $number]
}
puts [format "HOLD total %d cells of %d" $total [llength [$block getInsts]]]
if {$total == 0} {
  fail "no hold cell found in $::env(CAB_DB)"
}
