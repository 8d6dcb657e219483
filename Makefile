# ==============================================================================
# Makefile : build targets of Ishigaki-CAB
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ==============================================================================
# Layout flow
# ==============================================================================
# The flow's own Makefile runs each stage from the database that the stage
# before saved. A stage here runs when the content of its inputs changes: its
# .sum file holds their checksums and is rewritten only when they differ, so a
# touched file that did not change starts nothing.

# Two blocks are built from one RTL: ishigaki_cab (48 tracker entries) and
# the full-rate derivative ishigaki_cab_e112, whose top in rtl/e112 sets 112
# entries. BLOCK picks one; the e112_ targets below run any
# target for the derivative.
BLOCK ?= ishigaki_cab

ifeq ($(BLOCK),ishigaki_cab)
BUILD         := build/flow
DESIGN_CONFIG := flow/config.mk
DESIGN_JSON   := design.json
SIGNOFF_CONFIG := signoff/ishigaki_cab.toml
BLOCK_RTL     :=
BLOCK_FLOW    :=

# Tracker entries, given to synthesis as the top's parameter; by default the
# package's own value.
ENTRIES ?= $(shell sed -n 's/^ *localparam int ENTRIES *= *\([0-9]*\);.*/\1/p' rtl/cab_pkg.sv)
else ifeq ($(BLOCK),ishigaki_cab_e112)
BUILD         := build/e112
DESIGN_CONFIG := flow/e112/config.mk
DESIGN_JSON   := design_e112.json
SIGNOFF_CONFIG := signoff/ishigaki_cab_e112.toml
BLOCK_RTL     := $(sort $(wildcard rtl/e112/*.sv))
BLOCK_FLOW    := $(sort $(wildcard flow/e112/*.tcl))

# The derivative's top sets its own entry count.
ENTRIES       :=
else
$(error BLOCK must be ishigaki_cab or ishigaki_cab_e112)
endif

RESULTS := $(BUILD)/results/asap7/$(BLOCK)/base
REPORTS := $(BUILD)/reports/asap7/$(BLOCK)/base
LOGS    := $(BUILD)/logs/asap7/$(BLOCK)/base
OBJECTS := $(BUILD)/objects/asap7/$(BLOCK)/base
STAMPS  := $(BUILD)/stamps

# The netlist comes from our own synthesis step, so the flow is told to take
# it as made.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

include tools/tools.mk

RTL         := $(sort $(wildcard rtl/*.sv)) $(BLOCK_RTL)
CONSTRAINTS := $(sort $(wildcard constraints/*))
FLOW_SETUP  := $(sort flow/config.mk $(DESIGN_CONFIG)) tools/tools.mk

INPUTS_synth     := $(RTL) $(CONSTRAINTS) tools/synth.tcl $(FLOW_SETUP)
INPUTS_floorplan := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(FLOW_SETUP) \
                    flow/outline.tcl flow/geometry.tcl flow/pins.tcl flow/scan_swap.tcl \
                    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl $(BLOCK_FLOW)
INPUTS_place     := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONSTRAINTS) $(FLOW_SETUP) \
                    flow/scan_stitch.tcl flow/read_constraints.tcl flow/spares.tcl flow/write_def.tcl \
                    $(BLOCK_FLOW)
INPUTS_cts       := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONSTRAINTS) $(FLOW_SETUP) \
                    flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl $(BLOCK_FLOW)
INPUTS_route     := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_SETUP)
INPUTS_eco       := $(RESULTS)/5_3_fillcell.odb $(CONSTRAINTS) $(FLOW_SETUP) \
                    flow/eco.tcl tools/routed_repair.tcl
INPUTS_gds       := $(RESULTS)/5_route.odb $(FLOW_SETUP) scripts/gds_stamps.py

# Settings that are no file count as inputs too.
SETTINGS_synth   := ENTRIES=$(ENTRIES)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ md5sum $(INPUTS_$*); echo "$(SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/place.sum:     $(STAMPS)/floorplan.done
$(STAMPS)/cts.sum:       $(STAMPS)/place.done
$(STAMPS)/route.sum:     $(STAMPS)/cts.done
$(STAMPS)/eco.sum:       $(STAMPS)/route.done
$(STAMPS)/gds.sum:       $(STAMPS)/eco.done

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(SYNTHESIZE)
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(FLOW) do-floorplan
	cp $< $@

# The placed DEF is what the early sign-off run reads.
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(FLOW) do-place
	CAB_DB=$(RESULTS)/3_place.odb CAB_DEF=$(RESULTS)/3_place.def $(LAYOUT) flow/write_def.tcl
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(FLOW) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(FLOW) do-route
	cp $< $@

# The ECO stage repairs the router's database with fillers on extracted
# wires, one session for each mode of CAB_ECO_MODES, each from the last
# one's database, and saves the database that the finish stage reads.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	. $(OBJECTS)/vars.sh && db=$(RESULTS)/5_3_fillcell.odb && for mode in $$CAB_ECO_MODES; do \
	  CAB_DB_IN=$$db CAB_DB_OUT=$(RESULTS)/5_4_eco_$$mode.odb CAB_MODE=$$mode \
	    $(LAYOUT) flow/eco.tcl > $(LOGS)/5_4_eco_$$mode.log 2>&1 || { tail -20 $(LOGS)/5_4_eco_$$mode.log; exit 1; }; \
	  grep 'FLW-096' $(LOGS)/5_4_eco_$$mode.log; db=$(RESULTS)/5_4_eco_$$mode.odb; done && cp $$db $(RESULTS)/5_route.odb
	cp $< $@

# The final report writes the DEF, netlist and SPEF; the GDS is merged from
# the DEF and the kit's cell layouts, and its time stamps are fixed so that
# two builds give the same file.
$(STAMPS)/gds.done: $(STAMPS)/gds.sum
	$(FLOW) do-finish
	$(FLOW) do-gds
	python3 scripts/gds_stamps.py $(RESULTS)/6_final.gds
	cp $< $@

.PHONY: synth floorplan place cts route eco gds
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
gds:       $(STAMPS)/gds.done

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------
# The scan netlist's cells and the macros at 62% on a 2:1 die, rounded up to
# whole rows and sites, from the synthesized netlist by the floorplan's own
# outline step.
.PHONY: outline
outline: $(STAMPS)/synth.done
	@mkdir -p $(CHECKS)
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	. $(OBJECTS)/vars.sh && CAB_NETLIST=$(RESULTS)/1_2_yosys.v $(LAYOUT) scripts/outline_report.tcl \
	  > $(CHECKS)/outline.log 2>&1 || { tail -20 $(CHECKS)/outline.log; exit 1; }
	@grep 'FLW-0*90[12]\|^OUTLINE' $(CHECKS)/outline.log

# ------------------------------------------------------------------------------
# Picture, floorplan targets and route check
# ------------------------------------------------------------------------------
.PHONY: picture targets check_route
picture: $(STAMPS)/gds.done
	QT_QPA_PLATFORM=offscreen CAB_RESULTS=$(RESULTS) CAB_PICTURE=$(REPORTS)/layout.png \
	  openroad -no_init -gui -exit scripts/picture.tcl
	@echo "picture: $(REPORTS)/layout.png"

# The spare cells are counted in the final layout, or in SPARE_DB. SPARE_USED
# names a list of spares that a functional ECO has used, counted apart.
SPARE_CLUSTERS := $(if $(filter ishigaki_cab,$(BLOCK)),50,79)
SPARE_REACH    := 25
SPARE_DB       ?= $(RESULTS)/6_final.odb
SPARE_USED     ?=

# The derivative holds the reach from the h2d_req_addr pins to every snoop
# search copy (um) in the placed design, or in PLACED_DB; ishigaki_cab has
# it reported only. The budget is the worst copy of run R06's 112-entry
# layout, rebuilt from commit 21c3cd5 (204.8 um at copy 3 of its final
# database, 205.1 um placed), rounded down.
SNOOP_REACH := $(if $(filter ishigaki_cab,$(BLOCK)),,204.7)
PLACED_DB   ?= $(RESULTS)/3_place.odb

targets: $(STAMPS)/place.done $(STAMPS)/gds.done
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	. $(OBJECTS)/vars.sh && status=0 && \
	  { CAB_DB=$(PLACED_DB) CAB_SNOOP_REACH=$(SNOOP_REACH) $(LAYOUT) scripts/check_floorplan.tcl || status=1; } && \
	  { CAB_DB=$(SPARE_DB) CAB_SPARE_CLUSTERS=$(SPARE_CLUSTERS) CAB_SPARE_REACH=$(SPARE_REACH) CAB_SPARE_USED=$(SPARE_USED) \
	      $(LAYOUT) scripts/check_spares.tcl || status=1; } && exit $$status

# Router rules, wiring and slack at both corners of the routed design in
# every mode; what signoff/pending lists is reported and passes.
MODES := func bist shift

check_route: $(STAMPS)/eco.done
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	. $(OBJECTS)/vars.sh && status=0 && for mode in $(MODES); do \
	  CAB_DB=$(RESULTS)/5_route.odb CAB_MODE=$$mode CAB_ROUTING_CHECKS=$$([ $$mode = func ] && echo 1 || echo 0) \
	    $(LAYOUT) scripts/check_route.tcl || status=1; done; exit $$status

# Hold by kind of path, reset recovery and clock arrival on clk of a finished
# sign-off run, from the netlist, libraries, SPEF and effective SDC that the
# sign-off command timed in that run folder, one session for each corner and
# mode. The place-and-route tool's timer lets the inputs of a gate that carry
# one signal switch together on early paths, and times output hold against
# the reference pin's late arrival, so its hold figures can be lower than the
# sign-off command's (by up to 37 ps in run R11). The figures are therefore
# taken with OpenROAD's timer, the one that the sign-off command runs, which
# gives its figures to 0.1 ps in about 90 s a session.
INTEG_RUN     ?= build/signoff/ishigaki_cab
INTEG_MODES   ?= func shift
INTEG_CORNERS ?= SS TT FF
INTEG_LOGS    ?= $(CHECKS)/integration_timing
INTEG_TIMER   ?= openroad -no_init -threads 4 -exit

.PHONY: integration_timing
integration_timing:
	@mkdir -p $(INTEG_LOGS)
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	. $(OBJECTS)/vars.sh && status=0 && for corner in $(INTEG_CORNERS); do for mode in $(INTEG_MODES); do \
	  log=$(INTEG_LOGS)/$${mode}_$$corner.log; \
	  CAB_RUN=$(INTEG_RUN) CAB_MODE=$$mode CAB_CORNER=$$corner $(INTEG_TIMER) scripts/integration_timing.tcl > $$log 2>&1; \
	  grep '^INTEG' $$log; grep -qx 'INTEG DONE' $$log || { tail -3 $$log; status=1; }; done; done; exit $$status

# Hold cells of the final layout by class of path (HOLD_DB reads another
# database).
HOLD_DB ?= $(RESULTS)/6_final.odb

.PHONY: hold_cells
hold_cells:
	@test -f $(HOLD_DB) || { echo "hold_cells: no $(HOLD_DB)"; exit 1; }
	CAB_DB=$(HOLD_DB) $(LAYOUT) scripts/hold_cells.tcl | grep '^HOLD'

# Input ports by class in a finished sign-off run (INPUTS_RUN): worst slack,
# hold cells on the worst paths and the registers' clock arrival, at SS and
# FF in the functional mode, with the timer that the sign-off command runs.
INPUTS_RUN ?= build/signoff/$(BLOCK)

.PHONY: input_classes
input_classes:
	@mkdir -p $(CHECKS)
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	@. $(OBJECTS)/vars.sh && status=0 && for corner in SS FF; do \
	  log=$(CHECKS)/inputs_$$corner.log; \
	  DESIGN_NAME=$(BLOCK) CAB_RUN=$(INPUTS_RUN) CAB_MODE=func CAB_CORNER=$$corner \
	    $(INTEG_TIMER) scripts/input_classes.tcl > $$log 2>&1; \
	  grep '^INPUTS' $$log; grep -qx 'INPUTS DONE' $$log || { tail -3 $$log; status=1; }; done; exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF, netlist, the effective SDC of each mode, a Liberty model and SPEF of
# each corner and the pin order, from the final layout, into build/views.
# Every timing model and every mode's SDC is written in a session of its own.
VIEWS        := $(if $(filter ishigaki_cab,$(BLOCK)),build/views,$(BUILD)/views)
VIEW_CORNERS := SS TT FF
VIEW_LIBS_SS  = $$SLOW_LIB_FILES
VIEW_LIBS_TT  = $$TC_NLDM_LIB_FILES $$TC_NLDM_DFF_LIB_FILE $$ADDITIONAL_LIBS
VIEW_LIBS_FF  = $$FAST_LIB_FILES
VIEW_RUN      = CAB_DB=$(RESULTS)/6_final.odb CAB_VIEWS=$(VIEWS) $(LAYOUT) scripts/write_views.tcl

.PHONY: views
views: $(STAMPS)/gds.done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(LOGS)
	PRESERVE_PATHS=1 $(FLOW) vars >/dev/null
	. $(OBJECTS)/vars.sh && CAB_VIEW=layout CAB_LIBS="$(VIEW_LIBS_SS)" $(VIEW_RUN) > $(LOGS)/7_views_layout.log 2>&1
	. $(OBJECTS)/vars.sh && for mode in $(MODES); do \
	  CAB_VIEW=sdc CAB_MODE=$$mode CAB_LIBS="$(VIEW_LIBS_SS)" $(VIEW_RUN) > $(LOGS)/7_views_sdc_$$mode.log 2>&1 || exit 1; done
	. $(OBJECTS)/vars.sh && CAB_VIEW=timing CAB_CORNER=SS CAB_LIBS="$(VIEW_LIBS_SS)" $(VIEW_RUN) > $(LOGS)/7_views_SS.log 2>&1
	. $(OBJECTS)/vars.sh && CAB_VIEW=timing CAB_CORNER=TT CAB_LIBS="$(VIEW_LIBS_TT)" $(VIEW_RUN) > $(LOGS)/7_views_TT.log 2>&1
	. $(OBJECTS)/vars.sh && CAB_VIEW=timing CAB_CORNER=FF CAB_LIBS="$(VIEW_LIBS_FF)" $(VIEW_RUN) > $(LOGS)/7_views_FF.log 2>&1
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(BLOCK).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(BLOCK).v
	cp doc/bist.rst $(VIEWS)/
	@ls -l $(VIEWS) $(VIEWS)/sdc

# The views against another build of them in OTHER_VIEWS, file by file
.PHONY: compare_views
compare_views:
	@test -n "$(OTHER_VIEWS)" || { echo "compare_views: OTHER_VIEWS names no folder"; exit 1; }
	scripts/compare_views.sh $(VIEWS) $(OTHER_VIEWS)

# The pin order document is written from the final DEF alone, so a finished
# layout in another BUILD is read without running any stage. Each block has
# its own document; a derivative's names its make prefix (e112_ and so on).
PINS_DOC    := $(if $(filter ishigaki_cab,$(BLOCK)),doc/pins.rst,doc/pins_$(subst ishigaki_cab_,,$(BLOCK)).rst)
PINS_PREFIX := $(if $(filter ishigaki_cab,$(BLOCK)),,$(subst ishigaki_cab_,,$(BLOCK))_)

.PHONY: pins_doc check_pins
pins_doc: $(RESULTS)/6_final.def
	python3 scripts/pins_table.py $< $(PINS_DOC) $(PINS_PREFIX)

check_pins: $(RESULTS)/6_final.def
	@mkdir -p $(CHECKS)
	python3 scripts/pins_table.py $< $(CHECKS)/pins.rst $(PINS_PREFIX)
	diff -u $(PINS_DOC) $(CHECKS)/pins.rst
	@echo "check_pins: $(PINS_DOC) matches $<"

# ==============================================================================
# Help
# ==============================================================================
# Any target for the derivative: make e112_gds, make e112_targets and so on.
e112_%:
	@$(MAKE) --no-print-directory BLOCK=ishigaki_cab_e112 $*

.PHONY: help FORCE
help:
	@echo "Targets build ishigaki_cab; e112_TARGET builds the same target for ishigaki_cab_e112."
	@echo "synth                                 synthesis of the RTL"
	@echo "floorplan place cts route eco gds     the layout flow on the RTL, stage by stage"
	@echo "outline                               outline of the synthesized netlist by the RTL freeze rule"
	@echo "picture                               PNG of the latest layout"
	@echo "targets                               floorplan targets of the placed design, spares of the final one"
	@echo "check_route                           router rules, wiring and slack of the routed design"
	@echo "hold_cells                            hold cells of the final layout by class of path"
	@echo "input_classes                         input ports by class in a sign-off run (INPUTS_RUN)"
	@echo "integration_timing                    hold by kind, recovery and clock arrival of a sign-off run"
	@echo "views                                 hand-off views of the final layout in build/views"
	@echo "compare_views                         the views against another build of them (OTHER_VIEWS)"
	@echo "pins_doc                              doc/pins.rst from the final DEF"
	@echo "check_pins                            doc/pins.rst against the final DEF"
	@echo "signoff                               layout, views, the sign-off command and every own check"
	@echo "ci                                    the checks of CI"
	@echo "xcheck                                no unknown control output after reset (RTL)"
	@echo "clock_gate_check                      register-file port clock assertions on held gates"
	@echo "copy_off_check                        COPY_OFF assertion and bench against faults of the new logic"
	@echo "scan_sim                              shift through every scan chain of the final netlist"
	@echo "equiv                                 final netlist proved equal to the RTL, scan held off"

# ==============================================================================
# Checks
# ==============================================================================
# ci is the test command of the project: function checks, the layout through
# the last stage that CI runs, and the checks on that layout.
.PHONY: ci model signoff
ci:
	scripts/ci.sh

# The whole sign-off of one block, outside CI: layout, hand-off views, the
# sign-off command on the whole design, and the project's own checks
# (make e112_signoff for the derivative). RECORD=1 writes the run's figures
# to runs/signoff.csv, and RELEASE=1 applies the release bars.
SIGNOFF_JOBS ?= $(if $(filter ishigaki_cab_e112,$(BLOCK)),8,4)
signoff:
	BLOCK=$(BLOCK) SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh

# The protocol models run outside CI.
model:
	model/run_models.sh build/model

# ------------------------------------------------------------------------------
# Reset and scan checks
# ------------------------------------------------------------------------------
CHECKS := $(if $(filter ishigaki_cab,$(BLOCK)),build/checks,$(BUILD)/checks)

# XCHECK_RTL names another RTL folder to check in place of rtl/.
XCHECK_RTL   ?= rtl
XCHECK_FILES := $(wildcard $(XCHECK_RTL)/*_pkg.sv) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
                $(patsubst rtl/%,$(XCHECK_RTL)/%,$(BLOCK_RTL)) \
                model/fakeregfile_128x64.sv tests/xcheck/reset_xcheck_tb.sv

# The scan check reads the final database that the last flow run left, and
# never starts one. SCAN_DB names another database, and SCAN_NETLIST a
# netlist to check in place of the database.
SCAN_CHAINS  := 12
SCAN_SPREAD  := 0.05
SCAN_DB      ?= $(RESULTS)/6_final.odb
SCAN_NETLIST ?=

.PHONY: xcheck scan_sim
xcheck:
	@mkdir -p $(CHECKS)
	timeout 300 $(SIMULATE) $(SIMULATE_DEFINE)CAB_DUT=$(BLOCK) $(XCHECK_FILES) > $(CHECKS)/xcheck.log 2>&1 \
	  || { tail -30 $(CHECKS)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(CHECKS)/xcheck.log
	@grep -q '^XCHECK PASS$$' $(CHECKS)/xcheck.log

# Each register-file port clock assertion fires alone when one gate's enable
# is held low or high in a short testbench run. CLOCK_GATE_RTL names another
# RTL folder to check in place of rtl/.
CLOCK_GATE_RTL ?= rtl

.PHONY: clock_gate_check
clock_gate_check:
	CAB_SIMULATE="$(SIMULATE)" CAB_RTL=$(CLOCK_GATE_RTL) CAB_WORK=build/clock_gate \
	  timeout 290 tests/clock_gate/run.sh

# The tracker's COPY_OFF assertion fires when the allocate stage's copy
# decision loses its COPY_OFF term, and the bench's copy_off run fails on each
# of five faults of the new logic with that assertion taken out.
.PHONY: copy_off_check
copy_off_check:
	CAB_SIMULATE="$(SIMULATE)" CAB_WORK=build/copy_off \
	  timeout 1500 tests/copy_off/run.sh

scan_sim:
	CAB_LAYOUT="$(LAYOUT)" CAB_SIMULATE_GATES="$(SIMULATE_GATES) $(SIMULATE_DEFINE)CAB_DUT=$(BLOCK)" \
	  CAB_DB=$(SCAN_DB) CAB_RECORD=$(LOGS)/3_3_place_gp.log \
	  CAB_CHAINS=$(SCAN_CHAINS) CAB_SPREAD=$(SCAN_SPREAD) CAB_NETLIST=$(SCAN_NETLIST) \
	  CAB_WORK=$(CHECKS)/scan_sim timeout 290 scripts/scan_sim.sh

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The proof reads the final netlist that the last flow run left, and never
# starts one. EQUIV_NETLIST names another netlist, and EQUIV_RTL another RTL
# folder, such as the one that a netlist was built from. EQUIV_RENAME pairs
# an instance of the netlist with a register of the synthesized RTL by name,
# as NETLIST_INSTANCE=REGISTER words, for a register that a functional ECO
# has put on a spare flop.
EQUIV_RENAME ?=
include tools/equiv.mk
include tools/sim.mk

.PHONY: equiv
equiv:
	$(EQUIVALENCE)
