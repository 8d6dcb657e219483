# ==============================================================================
# cts_post.tcl : macro clocks on the register tree, timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro is clocked from the net that feeds the clock gate of its read
# data register, by a buffer of its own beside its pins. The macro then runs
# on the ungated clock, within a gate delay of the register that takes its
# data, and its 50 fF of clock pins load no register's leaf.
#
# The two clock pins sit 0.14 um apart at the top of the pin edge, so the
# buffer's net is about 2 um long and the pins are nearly all of its load. A
# BUFx6f gave them 59.3 ps at TT and 86.6 ps at SS, against the 60 ps that
# clock pins are held to at TT; a BUFx12f gives 37.7 and 51.4 ps (run R07).
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# From a register's clock net up through the tree's buffers, to the input of
# the first clock gate, or of the leaf buffer if no gate lies above.
proc ungated_net_above {net} {
  set leaf_input ""
  while {[set driver [driver_of $net]] ne ""} {
    set gate_clock [clock_pin_of $driver]
    if {$gate_clock ne ""} {
      return [$gate_clock getNet]
    }
    if {[lsearch -exact $::clock_trunk $driver] >= 0} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        break
      }
    }
    if {$leaf_input eq ""} {
      set leaf_input $input
    }
    set net $input
  }
  return $leaf_input
}

set macro_pins {}
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {macro pins} $macro_pins {
  set source ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register_clock [clock_pin_of [$load getInst]]
      if {$register_clock ne "" && [$register_clock getNet] ne "NULL"} {
        set source [ungated_net_above [$register_clock getNet]]
        break
      }
    }
    if {$source ne ""} break
  }
  if {$source eq ""} {
    utl::error FLW 952 "no register on the clock tree takes the read data of [$macro getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "macro_clock_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Beside the pins, just outside the halo
  set pin_box [[lindex $pins 0] getBBox]
  set box [$macro getBBox]
  set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + round(1.5 * $dbu) \
                                          : [$box xMin] - round(1.5 * $dbu) - [$buffer_master getWidth]}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 951 "clock tree: $index macros hung on the register tree"

# ------------------------------------------------------------------------------
# Long leaf nets
# ------------------------------------------------------------------------------
# The tree was built without the macro buffers. Where several of them hang on
# one leaf net that then spans more than 60 um, the net's own clock gates saw
# up to 72 ps at TT (run R07, a leaf of the south-west merge buffers). Such a
# group gets a driver of its own at its centre, so the leaf keeps its own
# loads and the macros take one stage more.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set groups {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    dict lappend groups [[$inst findITerm A] getNet] $inst
  }
}

set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set long_limit [expr {60 * $dbu}]
set drivers 0
dict for {net buffers} $groups {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $buffers] < 2 || $span <= $long_limit} continue

  set driver [odb::dbInst_create $block $driver_master "macro_clock_driver_$drivers"]
  set group_net [odb::dbNet_create $block "macro_clock_group_$drivers"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $group_net
  set x 0
  set y 0
  foreach buffer $buffers {
    [$buffer findITerm A] connect $group_net
    lassign [pin_centre [$buffer findITerm A]] bx by
    set x [expr {$x + $bx}]
    set y [expr {$y + $by}]
  }
  $driver setLocation [expr {$x / [llength $buffers]}] [expr {$y / [llength $buffers]}]
  $driver setPlacementStatus PLACED
  utl::info FLW 954 [format "clock tree: %d macro buffers on %s (%.1f um) get a driver" \
                       [llength $buffers] [$net getName] [expr {double($span) / $dbu}]]
  incr drivers
}

source flow/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_clock_nets
estimate_parasitics -placement

# The functional constraints hold test_scan_en at 0, so repair passes its net
# by and the scan enable tree missed the slew limit at 181 pins. Released
# here, its tree is buffered like any other net.
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# The flow's report of this stage predates the repair.
report_metrics 4 "cts final"
