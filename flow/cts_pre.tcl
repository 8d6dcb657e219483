# ==============================================================================
# cts_pre.tcl : clock trunk, macro clock gates held off the tree
# ==============================================================================

source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each register-file port is clocked through a clock gate of its own
# (u_rclk_gate and u_wclk_gate of each cab_sram). The tree builder would give
# those gates and the macros behind them a tree of their own, clocked well
# before their registers. The gates' clock pins are taken off the clock net
# here and hung on the register tree in cts_post.tcl.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match {*u_[rw]clk_gate.u_icg} [$inst getName]]} {
    lappend ::macro_clock_gates $inst
    $iterm disconnect
  }
}
if {[llength $::macro_clock_gates] != 58} {
  utl::error FLW 950 "clock tree: [llength $::macro_clock_gates] macro clock gates found, 58 expected"
}
utl::info FLW 950 "clock tree: [llength $::macro_clock_gates] macro clock gates held off"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# clk enters at mid-height on the west edge. Buffers at equal steps of at most
# 50 um carry it along the middle band to the die centre, where the tap
# buffer drives the tree.
set die   [$block getDieArea]
set core  [$block getCoreArea]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [lindex [$clock_pin getBoxes] 0]

set site [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]
proc on_grid {position origin step} {
  expr {$origin + (($position - $origin) / $step) * $step}
}
set trunk_y  [on_grid [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [$core yMin] $site_height]
set trunk_x0 [on_grid [expr {[$core xMin] + round(1.0 * $dbu)}] [$core xMin] $site_width]
set trunk_x1 [on_grid [expr {([$die xMin] + [$die xMax]) / 2}] [$core xMin] $site_width]

set steps [expr {int(ceil(double($trunk_x1 - $trunk_x0) / (50 * $dbu)))}]
set trunk_cell BUFx12f_ASAP7_75t_L

# Each buffer goes in right after the port, so the tap buffer goes in first
# and the one at the pin last.
set ::clock_trunk {}
for {set step $steps} {$step >= 0} {incr step -1} {
  set x [expr {$trunk_x0 + $step * ($trunk_x1 - $trunk_x0) / $steps}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets clk] \
                -location [list [expr {double($x) / $dbu}] [expr {double($trunk_y) / $dbu}]] \
                -buffer_name clk_trunk -net_name clk_trunk]
  set ::clock_trunk [linsert $::clock_trunk 0 [$block findInst [get_full_name $buffer]]]
}

set step 0
foreach inst $::clock_trunk {
  $inst rename clk_trunk_$step
  [[$inst findITerm Y] getNet] rename clk_trunk_net_$step
  incr step
}
[[$inst findITerm Y] getNet] rename clk_tap

# The trunk is dont_touch, so the tree builder keeps it and builds below the
# tap. The builder is given the whole clock rather than the tap net, because
# a tree built on named nets left the gated branches about 190 ps late.
set_dont_touch [get_cells clk_trunk_*]
utl::info FLW 953 [format "clock tree: trunk of %d buffers over %.1f um to the tap net" \
                     [llength $::clock_trunk] [expr {double($trunk_x1 - $trunk_x0) / $dbu}]]

# The platform prices clock wires at the lower layers' resistance; the tree
# is routed on M5 and above, which has about a third of it.
set_wire_rc -clock -layer M5
