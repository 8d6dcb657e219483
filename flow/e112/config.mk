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
# Until the derivative's RTL freeze the outline is derived from the
# synthesized netlist by outline.tcl.
export CAB_DIE_WIDTH  =
export CAB_DIE_HEIGHT =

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
