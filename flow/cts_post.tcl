# ==============================================================================
# cts_post.tcl : macro clocks on the register tree, timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro gets a leaf buffer of its own, beside the one that clocks its
# wrapper's registers and fed from the same net, so that it is clocked with
# those registers. Its clock pins (25 fF each) then load no register's leaf.
set leaf_of {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_of [[$iterm getInst] getName] $net
    }
  }
}

set macro_pins {}
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}

set index 0
dict for {macro pins} $macro_pins {
  regsub {.u_macro$} [$macro getName] "" wrapper
  set leaf ""
  dict for {name net} $leaf_of {
    if {[string first $wrapper $name] == 0} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 952 "no register of [$macro getName]'s wrapper is on the clock tree"
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "macro_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "macro_clock_$index"]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  set box [$macro getBBox]
  set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 2000 : [$box xMin] - 2000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 951 "clock tree: $index macros on leaf buffers of their own"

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
repair_timing_helper
detailed_placement
check_placement -verbose
