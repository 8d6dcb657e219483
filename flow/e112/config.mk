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
