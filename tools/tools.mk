# ==============================================================================
# tools.mk : commands of the synthesis and layout tools
# ==============================================================================
# Included by the top Makefile, which sets FLOW, OBJECTS, RESULTS, REPORTS and
# LOGS before any of these is used.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# gatesyn reads the flow's own variables (libraries, barred cells, sources),
# which the flow writes out with absolute paths.
SYNTHESIZE = PRESERVE_PATHS=1 $(FLOW) vars >/dev/null && \
             . $(OBJECTS)/vars.sh && \
             NUM_CORES=$(NUM_CORES) CAB_ENTRIES=$(ENTRIES) gatesyn tools/synth.tcl $(RESULTS) $(REPORTS) \
               2>&1 | tee $(LOGS)/1_2_synthesis.log

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# laypnr stands in for openroad in every stage of the flow and in the
# project's own layout scripts.
export OPENROAD_EXE := $(shell command -v laypnr)

LAYOUT = $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit

# The ECO stage's repair on the routed database uses laypnr's own command.
export CAB_ROUTED_REPAIR := tools/routed_repair.tcl

# ==============================================================================
# Simulation
# ==============================================================================
# poppy simulates in four states. The kit's behavioural cell models are read
# as libraries, so only the cells that a design uses are built.
CELL_MODELS    := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIMULATE       = poppy sim $(addprefix -v ,$(CELL_MODELS))

# Netlists run without the models' timing paths and checks.
SIMULATE_GATES = $(SIMULATE) -nospecify
