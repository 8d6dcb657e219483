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

# Setup is repaired once before legalizing.
export PRE_DETAIL_PLACE_TCL         = flow/e112/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Leaves of the tree are split at 32 clock pins or 40 um of spread. On the
# first tree of the derivative the 22 leaves of 64 registers behind the
# wide registers' gates reached 67.3 ps at TT, while leaves of 32 to 47 pins
# stayed under 36 ps (run R17).
export CAB_CLOCK_LEAF_SINKS = 32
export CAB_CLOCK_LEAF_SPAN  = 40
