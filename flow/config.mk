# ==============================================================================
# config.mk : layout flow settings for ishigaki_cab
# ==============================================================================
# Read by the flow's own Makefile from the repository root, so every path is
# relative to that root.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = ishigaki_cab
export DESIGN_NICKNAME = ishigaki_cab
export PLATFORM        = asap7

export VERILOG_FILES   = $(sort $(wildcard rtl/*_pkg.sv)) \
                         $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE        = constraints/func.sdc

# The flow reads the SDC as written out after synthesis. The hooks that need
# the mode files again (scan stitch, clock tree) read them from here.
export CAB_SDC_FILE    = constraints/func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. SLVT stays available to
# repair; the floorplan check holds its share of the cells to 25%.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, so the list is fixed
# here. DFFHQx4 and the negative-edge flops have no scan twin, and ICGs come
# only from the clock-gate wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4* DFFLQ* DHL* DLL* ICG*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# outline.tcl derives the outline from the synthesized netlist: the scan
# netlist's cell area (11,003.1 um2 of cells and 1,465.7 um2 of scan increase
# for 20,105 flops) plus the macros' 8,146.0 um2, at 62%, on a 2:1 die with
# four rows round the core, rounded up to whole rows and sites (48 tracker
# entries, run R07). The RTL is frozen, so the outline is fixed here at that
# result; clearing CAB_DIE_WIDTH derives it again.
export CAB_UTILIZATION   = 0.62
export CAB_DIE_WIDTH     = 261.360
export CAB_DIE_HEIGHT    = 130.680

export PRE_FLOORPLAN_TCL  = flow/outline.tcl
export FOOTPRINT_TCL      = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = flow/macros.tcl

# A region that holds the tracker to the south centre doubled the wire length
# of a trial netlist and overflowed global routing, while the timing-driven
# placer kept the tracker there unaided. It stays available, and the
# floorplan check reports where the tracker lies.
export CAB_TRACKER_REGION  = 0
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The tracker's search and select logic needs more wire per cell than the
# rest. At a target density of 0.70 the middle of the die overflowed global
# routing, so cells are spread to 0.62, just above what they need, and the
# placer swells cells wherever routes would use over 80% of the tracks, to
# leave room for the tree, the hold buffers and later repair.
export PLACE_DENSITY          = 0.62
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export PRE_RESIZE_TCL         = flow/read_constraints.tcl
export PRE_DETAIL_PLACE_TCL   = flow/read_constraints.tcl
export POST_DETAIL_PLACE_TCL  = flow/spares.tcl
export CAB_SCAN_CHAINS        = 12

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so timing repair after the tree runs in
# cts_post.tcl once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10

# Skew is held to the port registers' bar, which also keeps the tree from
# spending skew on paths. The tree's buffers are LVT like the flops.
export CTS_ARGS = -max_skew 30 \
                  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                             BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# The flow repairs the functional mode on estimated wires. The ECO stage
# (flow/eco.tcl) runs once for each mode below, shift first, on extracted
# wires: it repairs hold in scan shift, where the APB flops run on clk
# through the test clock mux, and the functional ends that routing left
# under the margin. An end under CAB_ECO_HOLD_MARGIN ps is aimed
# CAB_ECO_HOLD_BEYOND ps past it; before the ECO of run R05 the sign-off
# command read the shift paths at most 0.4 ps worse than this stage. On the
# first layout with spare cells this stage read 3.0 ps at FF in shift, where
# the route check, one corner at a time, read 1.4 ps, so the margin is 6 ps.
export CAB_ECO_MODES       = shift func
export CAB_ECO_HOLD_MARGIN = 6
export CAB_ECO_HOLD_BEYOND = 3

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# The register file ships no layout, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fakeregfile.*
