# B3 up to release 1.6: the functional ECO of B2's routed database at 943 ps. The build no longer
# includes this file, since B3 is now laid out from its RTL by tools/b3.mk; it stays as the record
# of that ECO and runs at commit 5badf1f. gatesyn synthesized the patched RTL, which the
# equivalence proofs compared with and whose new registers the ECO copied by name, and the ECO
# stage and the final report ran on laypnr in the flow's b3 variant.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

B3_PERIOD = 943
B3_SOURCE_DIR = $(PROJECT_DIR)/build/b3/source
B3_SYNTH = $(PROJECT_DIR)/build/b3/synth
B3_DIR ?= $(PROJECT_DIR)/build/b3/final
B3_START ?= $(PROJECT_DIR)/build/b2/final
B3_TAPS = $(PROJECT_DIR)/build/b3/taps
B3_RESULTS = $(FLOW_WORK)/results/asap7/pte/b3
B3_REPORTS = $(FLOW_WORK)/reports/asap7/pte/b3
B3_LOGS = $(FLOW_WORK)/logs/asap7/pte/b3
B3_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) FLOW_VARIANT=b3 CLK_PERIOD=$(B3_PERIOD)

# RESTARTS
# The ECO is redone when B2's final layout, the taps, B3's synthesis or the ECO's scripts and
# settings change content.
SUM_b3 = $(PROJECT_DIR)/flow/b3_eco.tcl $(PROJECT_DIR)/flow/b3_paths.tcl $(PROJECT_DIR)/flow/eco_extract.tcl \
	$(PROJECT_DIR)/views/b2/pte_scan_chains.txt \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/final_report.tcl \
	$(TOOLS_DIR)/b3.mk
SUM_b3_start = $(B3_START)/6_final.odb $(B3_START)/6_final.def $(B3_START)/6_final.v

$(FLOW_STAMPS)/b3_start.sum: $(SUM_b3_start) FORCE
	+@mkdir -p $(@D)
	+@cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(SUM_b3_start)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS OF THE PATCHED RTL
# Redone when the patched RTL, the constraints or the synthesis script change content, as B2's.
B3_RTL = $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/designs/b3.json)
SUM_b3_synth = $(B3_RTL) $(PROJECT_DIR)/constraints/func.sdc $(TOOLS_DIR)/synth.tcl

$(FLOW_STAMPS)/b3_synth.sum: $(B3_SOURCE_DIR)/patched

$(B3_SYNTH)/1_2_yosys.v: $(FLOW_STAMPS)/b3_synth.sum
	mkdir -p $(B3_SYNTH)
	cd $(PROJECT_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(B3_SYNTH) REPORTS_DIR=$(B3_SYNTH) \
	SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc FILTER_PIPES=$(FILTER_PIPES) NUM_CORES=$(THREADS) \
	$(GATESYN) --run-record $(B3_SYNTH)/synth.run.json $(TOOLS_DIR)/synth.tcl $(B3_RTL) > $(B3_SYNTH)/synth.log 2>&1

# TAPS
# The nets of B2's final netlist that carry the RTL signals which the new logic reads, found by
# simulation against B2's patched RTL, and the same as one Tcl value for the ECO.
SUM_b3_taps = $(PROJECT_DIR)/flow/b3_taps.py $(PROJECT_DIR)/flow/tcl_dict.py $(B3_START)/6_final.v
$(FLOW_STAMPS)/b3_taps.sum: $(B2_SOURCE_DIR)/patched
B3_TAPS_TCL ?= $(B3_TAPS)/taps.tcl

$(B3_TAPS)/taps.json: $(FLOW_STAMPS)/b3_taps.sum $(FLOW_STAMPS)/b2_synth.sum
	mkdir -p $(B3_TAPS)
	cd $(PROJECT_DIR) && python3 flow/b3_taps.py $@ --design designs/b2.json --final $(B3_START) \
		--work $(B3_TAPS) > $(B3_TAPS)/taps.log 2>&1 || { tail -n 30 $(B3_TAPS)/taps.log; exit 1; }

$(B3_TAPS)/taps.tcl: $(B3_TAPS)/taps.json
	python3 $(PROJECT_DIR)/flow/tcl_dict.py $< > $@

# ECO
# B2's parasitics come from OpenROAD's extraction, for the slack of the joined nets before the
# change.
$(B3_RESULTS)/start.spef: $(FLOW_STAMPS)/b3_start.sum $(FLOW_STAMPS)/b3.sum
	mkdir -p $(B3_RESULTS)
	$(B3_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b3_start_extract ECO_DEF=$(B3_START)/6_final.def ECO_SPEF=$@

$(B3_RESULTS)/eco.odb: $(B3_RESULTS)/start.spef $(B3_SYNTH)/1_2_yosys.v $(B3_TAPS_TCL)
	$(B3_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b3_eco.tcl RUN_LOG_NAME_STEM=b3_eco \
		ECO_INPUT=$(B3_START)/6_final.odb ECO_SPEF=$< ECO_TAPS=$(B3_TAPS_TCL) \
		ECO_SYNTH=$(B3_SYNTH)/1_2_yosys.v ECO_CHAINS=$(PROJECT_DIR)/views/b2/pte_scan_chains.txt \
		ECO_OUTPUT=$(B3_RESULTS)/eco

# FINISH
# The ECO's database is the variant's 6_1_fill, and the flow's final report and GDS merge make the
# rest.
$(B3_RESULTS)/6_1_fill.odb: $(B3_RESULTS)/eco.odb
	cp $< $@
	cp $(B3_RESULTS)/eco.sdc $(B3_RESULTS)/6_1_fill.sdc

$(B3_RESULTS)/6_final.gds: $(B3_RESULTS)/6_1_fill.odb
	$(B3_FLOW) OPENROAD_EXE=$(LAYPNR) do-6_report do-gds
	cp $(B3_RESULTS)/6_1_fill.sdc $(B3_RESULTS)/6_final.sdc

B3_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc
$(addprefix $(B3_DIR)/,$(B3_FILES)): $(B3_DIR)/%: $(B3_RESULTS)/6_final.gds
	mkdir -p $(B3_DIR)
	cp $(B3_RESULTS)/$* $@

# PATHS THROUGH THE CHANGE
# From OpenROAD's extraction of each layout, one corner a session: the joined nets on B2's layout
# before the change, and the new and joined nets on B3's after it.
$(B3_RESULTS)/final.spef: $(B3_DIR)/6_final.def
	$(B3_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=b3_final_extract ECO_DEF=$< ECO_SPEF=$@

define b3_paths
$(B3_REPORTS)/b3_paths_$(1).rpt: $(2) $(3) $(B3_RESULTS)/eco.odb
	mkdir -p $(B3_REPORTS)
	for corner in slow fast; do \
		$(B3_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/b3_paths.tcl \
			RUN_LOG_NAME_STEM=b3_paths_$(1)_$$$$corner ECO_CORNER=$$$$corner ECO_DATABASE=$(3) \
			ECO_SPEF=$(2) ECO_NETS=$(B3_RESULTS)/eco.nets > /dev/null || exit 1; \
	done
	grep -h '^  \|^corner' $(B3_LOGS)/b3_paths_$(1)_slow.log $(B3_LOGS)/b3_paths_$(1)_fast.log > $$@
endef
$(eval $(call b3_paths,before,$(B3_RESULTS)/start.spef,$(B3_START)/6_final.odb))
$(eval $(call b3_paths,after,$(B3_RESULTS)/final.spef,$(B3_DIR)/6_final.odb))

.PHONY: b3 b3-synth b3-taps
b3-synth: $(B3_SYNTH)/1_2_yosys.v
b3-taps: $(B3_TAPS_TCL)
b3: $(addprefix $(B3_DIR)/,$(B3_FILES)) $(B3_REPORTS)/b3_paths_before.rpt $(B3_REPORTS)/b3_paths_after.rpt \
	$(PROJECT_DIR)/doc/layout_b3.png

# PICTURE
# OpenROAD draws the final DEF over the die, and flow/mark_picture.py rings the ECO's new cells.
$(PROJECT_DIR)/doc/layout_b3.png: $(B3_DIR)/6_final.def $(PROJECT_DIR)/flow/picture.tcl $(PROJECT_DIR)/flow/mark_picture.py
	mkdir -p $(B3_LOGS)
	PICTURE_DEF=$< PICTURE_FILE=$(B3_RESULTS)/layout.png PICTURE_WIDTH=500 PICTURE_MARK=$(B3_RESULTS)/eco.cells \
		PICTURE_MARKS=$(B3_RESULTS)/layout_marks.txt FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(B3_LOGS)/picture.log 2>&1
	python3 $(PROJECT_DIR)/flow/mark_picture.py $(B3_RESULTS)/layout.png $(B3_RESULTS)/layout_marks.txt $@
