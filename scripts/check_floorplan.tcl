# ==============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ==============================================================================
# Reads the placed database named by CAB_DB and the flow's settings from the
# environment, prints one line per check and exits 1 if a check fails that
# scripts/targets.pending does not list (a row NAME:CHECK and its reason).

read_db $::env(CAB_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Pending rows of this block, as NAME:CHECK keys with * allowed
set pending {}
if {[file exists scripts/targets.pending]} {
  set file [open scripts/targets.pending]
  foreach line [split [read $file] "\n"] {
    set parts [split [lindex [split [string trim $line]] 0] :]
    if {[llength $parts] == 2 && [string match [lindex $parts 0] $::env(DESIGN_NAME)]} {
      lappend pending [lindex $parts 1]
    }
  }
  close $file
}

set listed 0
proc verdict {name pass detail} {
  upvar #0 failures failures listed listed
  set word pass
  if {!$pass} {
    set word FAIL
    foreach item $::pending {
      if {[string match $item $name]} {
        set word pending
      }
    }
  }
  puts [format "%-14s %-7s %s" $name $word $detail]
  if {$word eq "FAIL"} {
    incr failures
  } elseif {$word eq "pending"} {
    incr listed
  }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
# The outline is 2:1. Placed cells, taps and macros fill 62% of the core, and
# after placement's port buffers and repair up to 4 points more or less.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - 2.0) < 0.02}] \
  [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - 100.0 * $::env(CAB_UTILIZATION)) <= 4.0}] \
  [format "%.1f%% of %.0f um2, target %.0f%%" $utilization $core_area [expr {100.0 * $::env(CAB_UTILIZATION)}]]

# SLVT is held to a quarter of the cells for the tile's static power.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
verdict vt_mix [expr {$slvt_share <= 25.0}] [format "SLVT %.1f%% of %d cells" $slvt_share $cells]

# ------------------------------------------------------------------------------
# Macros: slots, orientation and keep-outs
# ------------------------------------------------------------------------------
source flow/geometry.tcl

set macros {}
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role [macro_role [$inst getName]]
  lassign [$inst getLocation] x y
  if {$role eq "" || ![dict exists $slots $role]} {
    lappend wrong "[$inst getName] has no slot"
    continue
  }
  lassign [dict get $slots $role] slot_x slot_y orientation
  if {abs([um $x] - $slot_x) > 0.001 || abs([um $y] - $slot_y) > 0.001 || [$inst getOrient] ne $orientation} {
    lappend wrong "$role at [um $x] [um $y] [$inst getOrient]"
  }
  dict set macros $role $inst
}
verdict macros [expr {[llength $wrong] == 0 && [dict size $macros] == 29}] \
  [expr {[llength $wrong] ? [lindex $wrong 0] : "29 macros in their slots, R0 and MY as planned"}]

# Pins face their channel: the gap on the pin side is a channel, not a back gap.
set facing {}
foreach {role inst} $macros {
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach {other other_inst} $macros {
    if {$other eq $role} continue
    set other_box [$other_inst getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    set gap [expr {[$inst getOrient] eq "MY" ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
    if {$gap >= 0 && [um $gap] < 4.0} {
      lappend facing "$role pins [um $gap] um from $other"
    }
  }
}
verdict pin_channels [expr {[llength $facing] == 0}] \
  [expr {[llength $facing] ? [lindex $facing 0] : "every macro's pin edge faces a channel of 4 um or more"}]

set missing {}
set intruders 0
foreach {role inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < 1.0 || [um [$halo yMin]] < 1.0 \
        || [um [$halo xMax]] < 1.0 || [um [$halo yMax]] < 1.0} {
    lappend missing $role
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach {role macro} $macros {
    set keepout [$macro getBBox]
    set margin [expr {round(1.0 * $dbu)}]
    if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin \
          && [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
      incr intruders
    }
  }
}
verdict keepouts [expr {[llength $missing] == 0 && $intruders == 0}] \
  "halo of 1 um or more on [expr {29 - [llength $missing]}] of 29 macros, $intruders cells inside one"

# The tracker's cells lie in the south centre between the macro groups.
lassign $tracker_box x0 y0 x1 y1
set inside 0
set count  0
set sum_x  0.0
set sum_y  0.0
foreach inst [$block getInsts] {
  if {![regexp {^\\?(u_bridge\.)?u_tracker\W} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr count
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    incr inside
  }
}
set centre_x [expr {$sum_x / max($count, 1)}]
set centre_y [expr {$sum_y / max($count, 1)}]
verdict tracker [expr {$count > 0 && $centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1}] \
  [format "%d cells centred at %.0f, %.0f um, %.0f%% inside the %.0f x %.0f um south centre" \
     $count $centre_x $centre_y [expr {100.0 * $inside / max($count, 1)}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

# First box of a port's pins, or ""
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Snoop input reach
# ------------------------------------------------------------------------------
# Each snoop search copy is loaded straight from the h2d_req_addr pins, so
# the Manhattan distance from pin h2d_req_addr[b] to bit b of every copy is
# held to CAB_SNOOP_REACH (um). A block whose settings give no budget gets
# the figure reported only.
set address_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^h2d_req_addr\[(\d+)\]$} [$bterm getName] -> bit]} {
    dict set address_pins $bit $bterm
  }
}
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_bridge\.)?u_tracker\.snoop_search_line\[(\d+)\]} [string map {\\ ""} [$inst getName]] \
         -> - index]} {
    dict set copies $index $inst
  }
}

set width [dict size $address_pins]
set low_bit [expr {$width ? [tcl::mathfunc::min {*}[dict keys $address_pins]] : 0}]
set groups [expr {$width ? [dict size $copies] / $width : 0}]
set reach_problem ""
if {$width == 0} {
  set reach_problem "no h2d_req_addr pin"
} elseif {$groups == 0 || [dict size $copies] != $groups * $width} {
  set reach_problem "[dict size $copies] snoop search copy registers for $width address pins"
}

set worst -1.0
set group_worst {}
if {$reach_problem eq ""} {
  for {set group 0} {$group < $groups} {incr group} {
    set farthest 0.0
    dict for {bit bterm} $address_pins {
      set index [expr {$group * $width + $bit - $low_bit}]
      if {![dict exists $copies $index]} {
        set reach_problem "copy $group has no register for h2d_req_addr\[$bit\]"
        break
      }
      set inst [dict get $copies $index]
      set pin [pin_box $bterm]
      set box [$inst getBBox]
      if {$pin eq "" || ![$inst isPlaced]} {
        set reach_problem "h2d_req_addr\[$bit\] or its copy $group register is not placed"
        break
      }
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
                             + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_at [format "copy %d bit %d at %.1f, %.1f um" $group $bit \
                        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {$reach_problem ne ""} break
    lappend group_worst [format %.1f $farthest]
  }
}

set budget [expr {[info exists ::env(CAB_SNOOP_REACH)] ? $::env(CAB_SNOOP_REACH) : ""}]
if {$reach_problem ne ""} {
  verdict snoop_reach 0 $reach_problem
} else {
  set detail [format "worst %.1f um, %s; copies %s um" $worst $worst_at [join $group_worst ", "]]
  if {$budget eq ""} {
    puts [format "%-14s %-7s %s" snoop_reach info "$detail; no budget in this block's settings"]
  } else {
    verdict snoop_reach [expr {$worst <= $budget}] [format "%s, budget %.1f um" $detail $budget]
  }
}

# ------------------------------------------------------------------------------
# Pins: edges and lane slices
# ------------------------------------------------------------------------------
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr pin_count
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match axi_* $name]} {
    set edge north
    set on_edge [expr {[$box yMax] == [$die yMax]}]
  } elseif {[regexp {^(h2d|d2h)_} $name]} {
    set edge south
    set on_edge [expr {[$box yMin] == [$die yMin]}]
  } else {
    set edge west
    set on_edge [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$on_edge} {
    lappend misplaced "$name off the $edge edge"
    continue
  }
  if {[regexp {^(axi_wdata|axi_rdata|h2d_data_data|d2h_data_data)\[(\d+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / 64}]
  } elseif {[regexp {^axi_wstrb\[(\d+)\]$} $name -> bit]} {
    set lane [expr {$bit / 8}]
  } else {
    set lane ""
  }
  if {$lane ne ""} {
    lassign [dict get $lane_spans $lane] x0 x1
    if {$x < $x0 || $x > $x1} {
      lappend misplaced "$name outside lane $lane"
    }
  } elseif {$edge ne "west"} {
    lassign $spine_span x0 x1
    if {$x < $x0 || $x > $x1} {
      lappend misplaced "$name outside the centre"
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" \
                              : "$pin_count ports on their edges, lane slices over their lanes"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
verdict route_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set top_level [[$tech findLayer M7] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
verdict upper_layers [expr {$above == 0}] "$above shapes on M8 or M9"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from its scan-in port through SI pins, lockup latches,
# buffers and inverters to its scan-out port. Lengths lie within 5% of the
# longest. Spare flops (spare_*) are on no chain.
proc chain_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match test_scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

set lengths {}
set broken {}
set on_chain 0
for {set chain 0} {$chain < $::env(CAB_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      if {[string match spare_* [$object getName]]} {
        lappend broken "chain $chain reaches the spare [$object getName]"
      }
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$end ne "test_scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at $end"
  }
  lappend lengths $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_chains [expr {[llength $broken] == 0 && $on_chain == $scan_flops \
                             && $shortest >= 0.95 * $longest}] \
  [expr {[llength $broken] ? [lindex $broken 0] \
                           : "$on_chain of $scan_flops scan flops in $::env(CAB_SCAN_CHAINS) chains of $shortest to $longest"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
  puts "floorplan targets: $failures failed"
  exit 1
}
puts [expr {$listed ? "floorplan targets: all passed or pending" : "floorplan targets: all passed"}]
