# B2, the functional ECO of B1's routed database at 943 ps. gatesyn synthesizes the patched RTL,
# which the equivalence proofs compare with and whose new registers the ECO copies by name, and the
# ECO stage and the final report run on laypnr in the flow's b2 variant. The patched sources come
# from the project Makefile's b2-source.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

B2_PERIOD = 943
B2_SOURCE_DIR = $(PROJECT_DIR)/build/b2/source
B2_SYNTH = $(PROJECT_DIR)/build/b2/synth
B2_DIR ?= $(PROJECT_DIR)/build/b2/final
B2_START ?= $(PROJECT_DIR)/build/b1/final
B2_TAPS = $(PROJECT_DIR)/build/b2/taps
B2_RESULTS = $(FLOW_WORK)/results/asap7/pte/b2
B2_REPORTS = $(FLOW_WORK)/reports/asap7/pte/b2
B2_LOGS = $(FLOW_WORK)/logs/asap7/pte/b2
B2_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) FLOW_VARIANT=b2 CLK_PERIOD=$(B2_PERIOD)

# RESTARTS
# The ECO is redone when B1's final layout, the taps, B2's synthesis or the ECO's scripts and
# settings change content.
SUM_b2 = $(PROJECT_DIR)/flow/b2_eco.tcl $(PROJECT_DIR)/flow/b2_paths.tcl $(PROJECT_DIR)/flow/eco_extract.tcl \
	$(PROJECT_DIR)/views/b1/pte_scan_chains.txt \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/final_report.tcl \
	$(TOOLS_DIR)/b2.mk
SUM_b2_start = $(B2_START)/6_final.odb $(B2_START)/6_final.def $(B2_START)/6_final.v

$(FLOW_STAMPS)/b2_start.sum: $(SUM_b2_start) FORCE
	+@mkdir -p $(@D)
	+@cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(SUM_b2_start)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS OF THE PATCHED RTL
# Redone when the patched RTL, the constraints or the synthesis script change content, as B1's.
B2_RTL = $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/designs/b2.json)
SUM_b2_synth = $(B2_RTL) $(PROJECT_DIR)/constraints/func.sdc $(TOOLS_DIR)/synth.tcl

$(FLOW_STAMPS)/b2_synth.sum: $(B2_SOURCE_DIR)/patched

$(B2_SYNTH)/1_2_yosys.v: $(FLOW_STAMPS)/b2_synth.sum
	mkdir -p $(B2_SYNTH)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(B2_SYNTH) REPORTS_DIR=$(B2_SYNTH) \
	SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc FILTER_PIPES=$(FILTER_PIPES) NUM_CORES=$(THREADS) \
	$(GATESYN) --run-record $(B2_SYNTH)/synth.run.json $(TOOLS_DIR)/synth.tcl $(B2_RTL) > $(B2_SYNTH)/synth.log 2>&1

# TAPS
# The nets of B1's final netlist that carry the RTL signals which the new logic reads or cuts,
# found by simulation against B1's patched RTL, and the same as one Tcl value for the ECO.
SUM_b2_taps = $(PROJECT_DIR)/flow/b2_taps.py $(PROJECT_DIR)/flow/tcl_dict.py $(B2_START)/6_final.v
$(FLOW_STAMPS)/b2_taps.sum: $(B1_SOURCE_DIR)/patched
B2_TAPS_TCL ?= $(B2_TAPS)/taps.tcl

$(B2_TAPS)/taps.json: $(FLOW_STAMPS)/b2_taps.sum $(FLOW_STAMPS)/b1_synth.sum
	mkdir -p $(B2_TAPS)
	cd $(PROJECT_DIR) && python3 flow/b2_taps.py $@ --design designs/b1.json --final $(B2_START) \
		--work $(B2_TAPS) > $(B2_TAPS)/taps.log 2>&1 || { tail -n 30 $(B2_TAPS)/taps.log; exit 1; }

$(B2_TAPS)/taps.tcl: $(B2_TAPS)/taps.json
	python3 $(PROJECT_DIR)/flow/tcl_dict.py $< > $@

# ECO
# B1's parasitics come from OpenROAD's extraction, for the slack of the joined nets before the
# change.
$(B2_RESULTS)/start.spef: $(FLOW_STAMPS)/b2_start.sum $(FLOW_STAMPS)/b2.sum
	mkdir -p $(B2_RESULTS)
	$(B2_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b2_start_extract ECO_DEF=$(B2_START)/6_final.def ECO_SPEF=$@

$(B2_RESULTS)/eco.odb: $(B2_RESULTS)/start.spef $(B2_SYNTH)/1_2_yosys.v $(B2_TAPS_TCL)
	$(B2_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b2_eco.tcl RUN_LOG_NAME_STEM=b2_eco \
		ECO_INPUT=$(B2_START)/6_final.odb ECO_SPEF=$< ECO_TAPS=$(B2_TAPS_TCL) \
		ECO_SYNTH=$(B2_SYNTH)/1_2_yosys.v ECO_CHAINS=$(PROJECT_DIR)/views/b1/pte_scan_chains.txt \
		ECO_OUTPUT=$(B2_RESULTS)/eco

# FINISH
# The ECO's database is the variant's 6_1_fill, and the flow's final report and GDS merge make the
# rest.
$(B2_RESULTS)/6_1_fill.odb: $(B2_RESULTS)/eco.odb
	cp $< $@
	cp $(B2_RESULTS)/eco.sdc $(B2_RESULTS)/6_1_fill.sdc

$(B2_RESULTS)/6_final.gds: $(B2_RESULTS)/6_1_fill.odb
	$(B2_FLOW) OPENROAD_EXE=$(LAYPNR) do-6_report do-gds
	cp $(B2_RESULTS)/6_1_fill.sdc $(B2_RESULTS)/6_final.sdc

B2_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc
$(addprefix $(B2_DIR)/,$(B2_FILES)): $(B2_DIR)/%: $(B2_RESULTS)/6_final.gds
	mkdir -p $(B2_DIR)
	cp $(B2_RESULTS)/$* $@

# PATHS THROUGH THE CHANGE
# From OpenROAD's extraction of each layout, one corner a session: the joined nets on B1's layout
# before the change, and the new and joined nets on B2's after it.
$(B2_RESULTS)/final.spef: $(B2_DIR)/6_final.def
	$(B2_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b2_final_extract ECO_DEF=$< ECO_SPEF=$@

define b2_paths
$(B2_REPORTS)/b2_paths_$(1).rpt: $(2) $(3) $(B2_RESULTS)/eco.odb
	mkdir -p $(B2_REPORTS)
	for corner in slow fast; do \
		$(B2_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b2_paths.tcl \
			RUN_LOG_NAME_STEM=b2_paths_$(1)_$$$$corner ECO_CORNER=$$$$corner ECO_DATABASE=$(3) \
			ECO_SPEF=$(2) ECO_NETS=$(B2_RESULTS)/eco.nets > /dev/null || exit 1; \
	done
	grep -h '^  \|^corner' $(B2_LOGS)/b2_paths_$(1)_slow.log $(B2_LOGS)/b2_paths_$(1)_fast.log > $$@
endef
$(eval $(call b2_paths,before,$(B2_RESULTS)/start.spef,$(B2_START)/6_final.odb))
$(eval $(call b2_paths,after,$(B2_RESULTS)/final.spef,$(B2_DIR)/6_final.odb))

.PHONY: b2 b2-synth b2-taps
b2-synth: $(B2_SYNTH)/1_2_yosys.v
b2-taps: $(B2_TAPS_TCL)
b2: $(addprefix $(B2_DIR)/,$(B2_FILES)) $(B2_REPORTS)/b2_paths_before.rpt $(B2_REPORTS)/b2_paths_after.rpt \
	$(PROJECT_DIR)/doc/layout_b2.png

# PICTURE
# OpenROAD draws the final DEF over the die, and flow/mark_picture.py rings the ECO's new cells.
$(PROJECT_DIR)/doc/layout_b2.png: $(B2_DIR)/6_final.def $(PROJECT_DIR)/flow/picture.tcl $(PROJECT_DIR)/flow/mark_picture.py
	mkdir -p $(B2_LOGS)
	PICTURE_DEF=$< PICTURE_FILE=$(B2_RESULTS)/layout.png PICTURE_WIDTH=500 PICTURE_MARK=$(B2_RESULTS)/eco.cells \
		PICTURE_MARKS=$(B2_RESULTS)/layout_marks.txt FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(B2_LOGS)/picture.log 2>&1
	python3 $(PROJECT_DIR)/flow/mark_picture.py $(B2_RESULTS)/layout.png $(B2_RESULTS)/layout_marks.txt $@
