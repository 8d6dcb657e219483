# ==============================================================================
# eco.tcl : hold repair of the scan shift mode on the routed database
# ==============================================================================
# The flow times and repairs the functional mode on estimated wires, where
# the APB flops run on pclk. In scan shift they run on clk through the test
# clock mux, later than the core's mean clock arrival that the APB inputs are
# budgeted from, and those inputs missed hold there by up to 10.5 ps at the
# fast corner while every functional path held (run R05). On extracted wires
# the functional mode kept as little as 0.2 ps of hold.
#
# This stage reads a routed database with one mode's constraints at both
# corners, buffers ports that meet logic directly, repairs the scan enable's
# slew and the ends that miss the hold margin on extracted parasitics, routes
# the changed nets again, lays the fillers back and saves the database. The
# Makefile runs it once for each mode in CAB_ECO_MODES, each session from the
# last one's database, and the finish stage reads the result.
#
# Environment: CAB_DB_IN, CAB_DB_OUT, CAB_MODE (constraints/MODE.sdc),
# CAB_ROUTED_REPAIR (the repair step, with the tool's own command) and the
# flow's settings.

set block_name $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CAB_DB_IN)
source $::env(SET_RC_TCL)

# Port budgets count from the registers' mean clock arrival along the built
# tree, which the SDC reads as it is sourced: the wires are extracted first.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc constraints/$::env(CAB_MODE).sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

proc hold_report {when} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    set worst [worst_slack -min -corner $corner]
    set count 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100000] {
      incr count
    }
    utl::info FLW 960 [format "eco %s %s: hold at %s worst %.2f ps, %d endpoints below zero" \
                         $::env(CAB_MODE) $when $corner $worst $count]
  }
}

hold_report before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers leave no room for new cells; they are laid again afterwards.
remove_fillers
set cells_before [llength [$block getInsts]]

# Port buffers: the flow's repair can rebuild a cone of logic onto a port's
# net beside the port buffer (h2d_req_addr[14] in run R05). Every port whose
# net meets a cell other than a buffer or inverter gets a buffer of its own
# between them. Clock inputs are left out.
proc buffer_like {iterm} {
  regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  # The clock inputs feed the clock trunk and the test clock mux.
  if {[$bterm getName] in {clk pclk}} continue
  set logic {}
  set masters {}
  foreach iterm [$net getITerms] {
    if {![buffer_like $iterm]} {
      set inst [$iterm getInst]
      lappend logic [$inst getName]/[[$iterm getMTerm] getName]
      lappend masters [[$inst getMaster] getName]
    }
  }
  if {![llength $logic]} continue
  # An output that a tie cell drives never switches.
  if {[llength $masters] == 1 && [string match TIE* [lindex $masters 0]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $logic] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  }
  utl::info FLW 962 "eco: port [$bterm getName] met [join $logic {, }] with no buffer; buffered"
  incr port_buffers
}
if {$port_buffers} {
  detailed_placement
}

# Scan enable: every mode holds test_scan_en by case analysis, so repair
# passes its tree by, and on routed wires it missed the slew limit at 104
# pins (run R05). Released here, the repair's slew pass reaches it; its paths
# are not timed in this session, so that hold repair leaves the tree alone.
unset_case_analysis [get_ports test_scan_en]
set_false_path -from [get_ports test_scan_en]

if {[info exists ::env(CAB_HOLD_CELLS)] && $::env(CAB_HOLD_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
  source flow/hold_cells.tcl
}
source $::env(CAB_ROUTED_REPAIR)
if {$::env(CAB_MODE) eq "func" && [info exists ::env(CAB_ECO_PORT_SETUP)] && $::env(CAB_ECO_PORT_SETUP) ne ""} {
  source flow/port_swap.tcl
}
set cells_after [llength [$block getInsts]]
utl::info FLW 961 "eco: [expr {$cells_after - $cells_before}] cells added"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

hold_report after

write_db $::env(CAB_DB_OUT)
