# ==============================================================================
# routed_repair.tcl : repair step of the ECO stage, on the routed database
# ==============================================================================
# Sourced by flow/eco.tcl with the mode's constraints read and the fillers
# removed. laypnr's own routed repair extracts, repairs, routes the changed
# nets, extracts again and keeps a round only where it gained.
#
# Only the ends under CAB_ECO_HOLD_MARGIN ps of hold are repaired, each aimed
# CAB_ECO_HOLD_BEYOND ps past the margin. Without -hold_missed_only a margin
# of 5 ps padded 1,116 scan paths in shift, sized their drivers down, and
# cost the functional mode 87 ps of setup at the slow corner, which the
# shift mode does not time.

repair_routed_timing \
  -hold_margin  $::env(CAB_ECO_HOLD_MARGIN) \
  -hold_args    [list -hold_beyond $::env(CAB_ECO_HOLD_BEYOND) -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args   [list -droute_end_iter 64 -verbose 1]
