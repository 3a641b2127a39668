# B1, the metal-only ECO of B0's routed database at 943 ps. gatesyn synthesizes the patched RTL,
# which the equivalence proofs compare with, and the ECO stage and the final report run on laypnr
# in the flow's b1 variant. The patched sources come from the project Makefile's b1-source.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

B1_PERIOD = 943
B1_SOURCE_DIR = $(PROJECT_DIR)/build/b1/source
B1_SYNTH = $(PROJECT_DIR)/build/b1/synth
B1_DIR ?= $(PROJECT_DIR)/build/b1/final
B1_START ?= $(PROJECT_DIR)/build/b0
B1_RESULTS = $(FLOW_WORK)/results/asap7/pte/b1
B1_REPORTS = $(FLOW_WORK)/reports/asap7/pte/b1
B1_LOGS = $(FLOW_WORK)/logs/asap7/pte/b1
# The changed nets are routed on M2 and M3 alone, the fewest layers that reach every cell pin in
# both directions.
B1_LAYERS ?= M2-M3
B1_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) FLOW_VARIANT=b1 CLK_PERIOD=$(B1_PERIOD)

# RESTARTS
# The ECO is redone when B0's final layout, the patched sources or the ECO's scripts and settings
# change content.
SUM_b1 = $(PROJECT_DIR)/flow/b1_eco.tcl $(PROJECT_DIR)/flow/b1_loss_terms.tcl $(PROJECT_DIR)/flow/b1_paths.tcl \
	$(PROJECT_DIR)/flow/eco_extract.tcl $(PROJECT_DIR)/flow/eco_report.tcl $(PROJECT_DIR)/constraints/func.sdc \
	$(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/final_report.tcl $(TOOLS_DIR)/b1.mk $(TOOLS_DIR)/b1_routing.tcl
SUM_b1_start = $(B1_START)/6_final.odb $(B1_START)/6_final.def

$(FLOW_STAMPS)/b1_start.sum: $(SUM_b1_start) FORCE
	+@mkdir -p $(@D)
	+@cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(SUM_b1_start)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS OF THE PATCHED RTL
# Redone when the patched RTL, the constraints or the synthesis script change content. The patched
# copy is made again first whenever any frozen file or patch changes, the bench's included, but a
# change to the bench alone leaves this sum as it was.
B1_RTL = $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/designs/b1.json)
SUM_b1_synth = $(B1_RTL) $(PROJECT_DIR)/constraints/func.sdc $(TOOLS_DIR)/synth.tcl

$(FLOW_STAMPS)/b1_synth.sum: $(B1_SOURCE_DIR)/patched

$(B1_SYNTH)/1_2_yosys.v: $(FLOW_STAMPS)/b1_synth.sum
	mkdir -p $(B1_SYNTH)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(B1_SYNTH) REPORTS_DIR=$(B1_SYNTH) \
	SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc FILTER_PIPES=$(FILTER_PIPES) NUM_CORES=$(THREADS) \
	$(GATESYN) --run-record $(B1_SYNTH)/synth.run.json $(TOOLS_DIR)/synth.tcl $(B1_RTL) > $(B1_SYNTH)/synth.log 2>&1

# ECO
# B0's parasitics come from OpenROAD's extraction, for the slack of the changed paths before the
# change.
$(B1_RESULTS)/start.spef: $(FLOW_STAMPS)/b1_start.sum $(FLOW_STAMPS)/b1.sum
	mkdir -p $(B1_RESULTS)
	$(B1_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b1_start_extract ECO_DEF=$(B1_START)/6_final.def ECO_SPEF=$@

$(B1_RESULTS)/eco.odb: $(B1_RESULTS)/start.spef $(B1_SYNTH)/1_2_yosys.v
	$(B1_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b1_eco.tcl RUN_LOG_NAME_STEM=b1_eco \
		ECO_INPUT=$(B1_START)/6_final.odb ECO_SPEF=$< ECO_OUTPUT=$(B1_RESULTS)/eco ECO_LAYERS=$(B1_LAYERS) \
		ECO_ROUTING_TCL=$(TOOLS_DIR)/b1_routing.tcl

# FINISH
# The ECO's database is the variant's 6_1_fill, and the flow's final report and GDS merge make the
# rest.
$(B1_RESULTS)/6_1_fill.odb: $(B1_RESULTS)/eco.odb
	cp $< $@
	cp $(B1_RESULTS)/eco.sdc $(B1_RESULTS)/6_1_fill.sdc

$(B1_RESULTS)/6_final.gds: $(B1_RESULTS)/6_1_fill.odb
	$(B1_FLOW) OPENROAD_EXE=$(LAYPNR) do-6_report do-gds
	cp $(B1_RESULTS)/6_1_fill.sdc $(B1_RESULTS)/6_final.sdc

B1_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc
$(addprefix $(B1_DIR)/,$(B1_FILES)): $(B1_DIR)/%: $(B1_RESULTS)/6_final.gds
	mkdir -p $(B1_DIR)
	cp $(B1_RESULTS)/$* $@

# SLACK OF THE CHANGED PATHS AFTER THE CHANGE
# From OpenROAD's extraction of B1's final DEF, one corner a session.
$(B1_RESULTS)/final.spef: $(B1_DIR)/6_final.def
	$(B1_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b1_final_extract ECO_DEF=$< ECO_SPEF=$@

# The same nets on B0's layout give the slack before the change.
define b1_paths
$(B1_REPORTS)/b1_paths_$(1).rpt: $(2) $(3) $(B1_RESULTS)/eco.odb
	mkdir -p $(B1_REPORTS)
	for corner in slow fast; do \
		$(B1_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b1_paths.tcl \
			RUN_LOG_NAME_STEM=b1_paths_$(1)_$$$$corner ECO_CORNER=$$$$corner ECO_DATABASE=$(3) \
			ECO_SPEF=$(2) ECO_NETS=$(B1_RESULTS)/eco.nets > /dev/null || exit 1; \
	done
	grep -h '^  \|^corner' $(B1_LOGS)/b1_paths_$(1)_slow.log $(B1_LOGS)/b1_paths_$(1)_fast.log > $$@
endef
$(eval $(call b1_paths,before,$(B1_RESULTS)/start.spef,$(B1_START)/6_final.odb))
$(eval $(call b1_paths,after,$(B1_RESULTS)/final.spef,$(B1_DIR)/6_final.odb))

.PHONY: b1 b1-synth
b1-synth: $(B1_SYNTH)/1_2_yosys.v
b1: $(addprefix $(B1_DIR)/,$(B1_FILES)) $(B1_REPORTS)/b1_paths_before.rpt $(B1_REPORTS)/b1_paths_after.rpt

# B1 WITH HELD WIRES
# The same change made by flow/b1_held_eco.tcl on laypnr, which takes the threshold bits at their
# registers, gives the four loss terms their gates together, the tightest first, timed from B0's
# extraction, and joins each to its term's wire where the old driver's via stood. The
# route runs on laypnr in a session of its own from the edited DEF (flow/b1_held_route.tcl), with
# every wire of B0 held as special wiring, and flow/b1_held_finish.tcl makes the database of its
# DEF and runs b1_held_checks.tcl. New wire stays on B1_HELD_LAYERS.
B1_HELD_DIR ?= $(PROJECT_DIR)/build/b1-held/final
B1_HELD_RESULTS = $(FLOW_WORK)/results/asap7/pte/b1held
B1_HELD_REPORTS = $(FLOW_WORK)/reports/asap7/pte/b1held
B1_HELD_LOGS = $(FLOW_WORK)/logs/asap7/pte/b1held
B1_HELD_LAYERS ?= M2-M4
B1_HELD_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) FLOW_VARIANT=b1held CLK_PERIOD=$(B1_PERIOD) OPENROAD_EXE=$(LAYPNR)
SUM_b1_held = $(PROJECT_DIR)/flow/b1_held_eco.tcl $(PROJECT_DIR)/flow/b1_loss_terms.tcl \
	$(PROJECT_DIR)/flow/b1_held_route.tcl $(PROJECT_DIR)/flow/b1_held_finish.tcl $(PROJECT_DIR)/flow/b1_wires.tcl \
	$(PROJECT_DIR)/flow/b1_paths.tcl $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/flow/config.mk \
	$(PROJECT_DIR)/flow/final_report.tcl $(TOOLS_DIR)/b1.mk $(TOOLS_DIR)/b1_routing.tcl $(TOOLS_DIR)/b1_held_checks.tcl

$(B1_HELD_RESULTS)/edit.def: $(FLOW_STAMPS)/b1_start.sum $(FLOW_STAMPS)/b1_held.sum $(B1_SYNTH)/1_2_yosys.v \
	$(B1_RESULTS)/start.spef
	mkdir -p $(B1_HELD_RESULTS)
	$(B1_HELD_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b1_held_eco.tcl RUN_LOG_NAME_STEM=b1_held_eco \
		ECO_INPUT=$(B1_START)/6_final.odb ECO_SPEF=$(B1_RESULTS)/start.spef ECO_OUTPUT=$(B1_HELD_RESULTS)/edit

$(B1_HELD_RESULTS)/routed.def: $(B1_HELD_RESULTS)/edit.def
	$(B1_HELD_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b1_held_route.tcl RUN_LOG_NAME_STEM=b1_held_route \
		ECO_DEF=$< ECO_NETS=$(B1_HELD_RESULTS)/edit.nets ECO_JOINS=$(B1_HELD_RESULTS)/edit.joins \
		ECO_LAYERS=$(B1_HELD_LAYERS) ECO_ROUTING_TCL=$(TOOLS_DIR)/b1_routing.tcl ECO_OUTPUT=$@

$(B1_HELD_RESULTS)/6_1_fill.odb: $(B1_HELD_RESULTS)/routed.def
	$(B1_HELD_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b1_held_finish.tcl RUN_LOG_NAME_STEM=b1_held_finish \
		ECO_DEF=$< ECO_CHECK_TCL=$(TOOLS_DIR)/b1_held_checks.tcl ECO_OUTPUT=$(B1_HELD_RESULTS)/6_1_fill
	cp $(B1_HELD_RESULTS)/edit.nets $(B1_HELD_RESULTS)/eco.nets

$(B1_HELD_RESULTS)/6_final.gds: $(B1_HELD_RESULTS)/6_1_fill.odb
	$(B1_HELD_FLOW) do-6_report do-gds
	cp $(B1_HELD_RESULTS)/6_1_fill.sdc $(B1_HELD_RESULTS)/6_final.sdc

$(addprefix $(B1_HELD_DIR)/,$(B1_FILES)): $(B1_HELD_DIR)/%: $(B1_HELD_RESULTS)/6_final.gds
	mkdir -p $(B1_HELD_DIR)
	cp $(B1_HELD_RESULTS)/$* $@

$(B1_HELD_RESULTS)/final.spef: $(B1_HELD_DIR)/6_final.def
	$(B1_HELD_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b1_held_final_extract ECO_DEF=$< ECO_SPEF=$@

define b1_held_paths
$(B1_HELD_REPORTS)/b1_paths_$(1).rpt: $(2) $(3) $(B1_HELD_RESULTS)/6_1_fill.odb
	mkdir -p $(B1_HELD_REPORTS)
	for corner in slow fast; do \
		$(B1_HELD_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b1_paths.tcl \
			RUN_LOG_NAME_STEM=b1_paths_$(1)_$$$$corner ECO_CORNER=$$$$corner ECO_DATABASE=$(3) \
			ECO_SPEF=$(2) ECO_NETS=$(B1_HELD_RESULTS)/eco.nets > /dev/null || exit 1; \
	done
	grep -h '^  \|^corner' $(B1_HELD_LOGS)/b1_paths_$(1)_slow.log $(B1_HELD_LOGS)/b1_paths_$(1)_fast.log > $$@
endef
$(eval $(call b1_held_paths,before,$(B1_RESULTS)/start.spef,$(B1_START)/6_final.odb))
$(eval $(call b1_held_paths,after,$(B1_HELD_RESULTS)/final.spef,$(B1_HELD_DIR)/6_final.odb))

.PHONY: b1-held
b1-held: $(addprefix $(B1_HELD_DIR)/,$(B1_FILES)) $(B1_HELD_REPORTS)/b1_paths_before.rpt \
	$(B1_HELD_REPORTS)/b1_paths_after.rpt
