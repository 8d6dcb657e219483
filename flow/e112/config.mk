# ==============================================================================
# config.mk : layout flow settings for ishigaki_cab_e112
# ==============================================================================
# The derivative takes every setting of ishigaki_cab and changes only those
# below. Paths are relative to the repository root.

include flow/config.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = ishigaki_cab_e112
export DESIGN_NICKNAME = ishigaki_cab_e112

export VERILOG_FILES   = $(sort $(wildcard rtl/*_pkg.sv)) \
                         $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                         $(sort $(wildcard rtl/e112/*.sv))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline is fixed at the derivative's RTL freeze by the rule of
# outline.tcl (make e112_outline): 15,674.5 um2 of cells and 1,983.8 um2 of
# scan increase for 27,213 flops, plus 8,146.0 um2 of macros, at 62% on a
# 2:1 die with four rows round the core, rounded up to whole rows and sites.
export CAB_DIE_WIDTH  = 292.194
export CAB_DIE_HEIGHT = 146.070

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The spare clusters follow the derivative's macro rows, 79 clusters of 15
# cells, about 1% of the placed cells. Their sites are kept free from global
# placement on.
export CAB_SPARE_SITES              = flow/e112/spare_sites.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/e112/spare_reserve.tcl

# Setup is repaired once before legalizing, after the snoop search copies
# are brought within 201 um of their h2d_req_addr pins
# (flow/e112/snoop_reach.tcl). The floorplan check's budget is 204.7 um
# (SNOOP_REACH of the Makefile); the 3.7 um between them is twice the
# largest move of a copy register by repair's resizing and legalization in
# run R22 (1.8 um). Without the pull, copy 4 was placed 205.8 um from its
# pin there.
export PRE_DETAIL_PLACE_TCL         = flow/e112/place_repair.tcl
export CAB_SNOOP_PULL               = 201.0

# ------------------------------------------------------------------------------
# Hold and setup margins
# ------------------------------------------------------------------------------
# Hold repair pads with the LVT delay cells and buffers alone, whose delay
# grows least from the fast corner to the slow one (flow/hold_cells.tcl).
export CAB_HOLD_CELLS  = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                         HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export CAB_HOLD_BARRED = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL
export PRE_GLOBAL_ROUTE_TCL = flow/hold_cells.tcl

# The ECO stage repairs every end under 6 ps of hold on extracted wires, and
# the route check read hold 1.0 ps below the sign-off command (run R17), so
# the repairs on estimated wires aim at the same 6 ps in place of 10. Hold
# repair keeps 5 ps of setup on the estimate: the command read the H2D Data
# inputs 3.8 ps below the route check, and that 0.8 ps below global routing.
export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 5

# On the routed database, inputs with under 8 ps of setup at the slow corner,
# twice the 3.8 ps by which the command read the H2D Data inputs below the
# route check (run R17), get their buffers and delay cells in SLVT where hold
# keeps the ECO's margin (flow/port_swap.tcl).
export CAB_ECO_PORT_SETUP = 8

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Leaves of the tree are split at 32 clock pins or 40 um of spread. On the
# first tree of the derivative the 22 leaves of 64 registers behind the
# wide registers' gates reached 67.3 ps at TT, while leaves of 32 to 47 pins
# stayed under 36 ps (run R17).
export CAB_CLOCK_LEAF_SINKS = 32
export CAB_CLOCK_LEAF_SPAN  = 40
