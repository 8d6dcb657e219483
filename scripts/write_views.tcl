# ==============================================================================
# write_views.tcl : hand-off views of the final layout
# ==============================================================================
# Reads the final database (CAB_DB) and writes into CAB_VIEWS. CAB_VIEW says
# which views one session writes:
#   layout   the LEF abstract and the pin order, with the slow corner's
#            Liberty loaded
#   timing   the Liberty timing model and the SPEF of one corner,
#            CAB_CORNER, whose libraries CAB_LIBS lists
#   sdc      the effective constraints of one mode, CAB_MODE, with the port
#            budgets resolved against this layout's clock tree
# Each corner's timing model is written in a session of its own, since with
# several corners loaded a fast model can take the slow corner's delays. The
# timing models come from the functional constraints without the ports'
# driving cell, which the model would count into every arc.

set design $::env(DESIGN_NAME)
set views  $::env(CAB_VIEWS)
set view   $::env(CAB_VIEW)
file mkdir $views

foreach library $::env(CAB_LIBS) {
  read_liberty $library
}
read_db $::env(CAB_DB)
source $::env(SET_RC_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

if {$view eq "timing"} {
  set corner $::env(CAB_CORNER)
  set ::cab_timing_view 1
  read_mode func
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  write_spef $views/${design}_$corner.spef
  utl::info FLW 970 "views: Liberty model and SPEF of corner $corner written"
} elseif {$view eq "sdc"} {
  set mode $::env(CAB_MODE)
  read_mode $mode
  file mkdir $views/sdc
  write_sdc -no_timestamp -digits 4 $views/sdc/${design}_$mode.sdc
  utl::info FLW 972 "views: constraints of mode $mode written"
} elseif {$view eq "layout"} {
  source scripts/write_layout_views.tcl
} else {
  utl::error FLW 973 "views: unknown view $view"
}
