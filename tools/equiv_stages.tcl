# ==============================================================================
# equiv_stages.tcl : synthesis again, keeping its inner stages
# ==============================================================================
# gatesyn tools/equiv_stages.tcl RESULTS REPORTS STAGES, from the repository
# root. It runs synth.tcl unchanged, so the netlist is the flow's own, and
# only adds the stages that guide the equivalence proof.

lassign $argv results reports stages

rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::stages
}

set argv [list $results $reports]
source tools/synth.tcl
