# ==============================================================================
# equiv.mk : equivalence of the routed netlist and the RTL
# ==============================================================================
# Included by the top Makefile, which sets RESULTS, OBJECTS and ENTRIES first.
# Kept apart from tools.mk, which every layout stage counts as an input.

# The checker refuses a path through a symbolic link, so it works in the real
# folder behind build/.
EQUIV_WORK    := $(shell readlink -f build)/equiv/$(BLOCK)
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_RTL     ?= rtl
EQUIV_BUDGET  := 600
EQUIV_THREADS := 4

EQUIVALENCE = CAB_WORK=$(EQUIV_WORK) CAB_NETLIST=$(EQUIV_NETLIST) CAB_RTL=$(EQUIV_RTL) \
              CAB_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v CAB_VARS=$(OBJECTS)/vars.sh \
              CAB_ENTRIES=$(ENTRIES) CAB_BUDGET=$(EQUIV_BUDGET) CAB_THREADS=$(EQUIV_THREADS) \
              CAB_RENAME='$(EQUIV_RENAME)' CAB_DESIGN=$(DESIGN_JSON) \
              tools/equiv.sh
