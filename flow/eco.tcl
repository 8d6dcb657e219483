# ==============================================================================
# eco.tcl : hold repair of the scan shift mode on the routed database
# ==============================================================================
# The flow times and repairs the functional mode, where the APB flops run on
# pclk. In scan shift they run on clk through the test clock mux, later than
# the core's mean clock arrival that the APB inputs are budgeted from, and
# those inputs missed hold there by up to 10.5 ps at the fast corner while
# every functional path held (run R05). This stage reads the router's
# database with the shift constraints at both corners, repairs what misses
# there on extracted parasitics, routes the changed nets again, lays the
# fillers back and saves the database that the finish stage reads.
#
# Environment: CAB_DB_IN (the router's database), CAB_DB_OUT, CAB_ECO_SDC (the
# mode's constraints), CAB_ROUTED_REPAIR (the repair step, with the tool's own
# command) and the flow's settings.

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
read_sdc $::env(CAB_ECO_SDC)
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
    utl::info FLW 960 [format "eco %s: hold at %s worst %.2f ps, %d endpoints below zero" \
                         $when $corner $worst $count]
  }
}

hold_report before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers leave no room for new cells; they are laid again afterwards.
remove_fillers

set cells_before [llength [$block getInsts]]
source $::env(CAB_ROUTED_REPAIR)
set cells_after [llength [$block getInsts]]
utl::info FLW 961 "eco: [expr {$cells_after - $cells_before}] cells added"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

hold_report after

write_db $::env(CAB_DB_OUT)
