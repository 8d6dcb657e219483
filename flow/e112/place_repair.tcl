# ==============================================================================
# place_repair.tcl : setup repair on placement estimates, before legalizing
# ==============================================================================
# The timing-driven placer leaves single-drive cells on the longest paths of
# the 112-entry tracker, the snoop decision and the BIST compare. Repairing
# setup here, before the tree, keeps the later repair small.
#
# Buffer removal is left out. It took the repeaters off the 260 um BIST
# fail net from merge lane 6 to the BIST controller, and legalizing then
# left that net on one INVx2 at -96 ps (run R16). The margin covers
# legalization and the spare clusters. Without a pass limit the repair
# stalled at -41 ps from the same placement, with no cell resized, and two
# passes reached the margin.

# The snoop search copies are first brought within reach of their pins, so
# that repair sees their input wires as they will be.
source flow/e112/snoop_reach.tcl

source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The detailed placement step sets no barred cells of its own.
set_dont_use $::env(DONT_USE_CELLS)

repair_timing_helper -setup -setup_margin 10 -skip_buffer_removal -max_passes 2
