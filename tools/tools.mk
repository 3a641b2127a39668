# Synthesis runs on gatesyn, and the layout flow (OpenROAD-flow-scripts) on laypnr.

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(TOOLS_DIR)))
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS ?= 8
FILTER_PIPES ?= 4

FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pte/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pte/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pte/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
VIEWS = $(PROJECT_DIR)/build/views
RTL_FILES ?= $(shell python3 $(TOOLS_DIR)/rtl_files.py $(PROJECT_DIR)/design.json)

# The flow takes the netlist as made here; -o keeps its own synthesis from running. laypnr's own
# settings enter by the hooks that the design's configuration leaves free, and by the tree
# builder's arguments: its skew bound keeps port registers near the mean arrival, and its slew
# aim the clock pins under sign-off's limit.
LAYPNR_SETTINGS = PRE_GLOBAL_PLACE_TCL=$(TOOLS_DIR)/laypnr_place.tcl PRE_RESIZE_TCL=$(TOOLS_DIR)/laypnr_place.tcl \
	PRE_DETAIL_PLACE_TCL=$(TOOLS_DIR)/laypnr_place.tcl \
	CTS_ARGS="-repair_clock_nets -max_skew 40 -max_slew 60 -apply_ndr root_only"
FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(LAYPNR_SETTINGS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# SYNTHESIS
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sum
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc FILTER_PIPES=$(FILTER_PIPES) NUM_CORES=$(THREADS) \
	$(GATESYN) --run-record $(FLOW_REPORTS)/synth.run.json $(TOOLS_DIR)/synth.tcl $(RTL_FILES) \
		> $(FLOW_LOGS)/1_2_synth.log 2>&1
	cp $(PROJECT_DIR)/constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	python3 $(TOOLS_DIR)/unit_counts.py $@ > $(FLOW_REPORTS)/synth_units.txt

.PHONY: synth
synth: $(FLOW_RESULTS)/1_2_yosys.v

# RESTARTS
# The flow's stages follow their databases but not the design's settings and hooks. A change to
# these removes the stage that reads them, and the flow then redoes that stage and every later
# one. A new netlist starts again from the floorplan.
# FLOW_CONFIG and FLOORPLAN_HOOKS name another outline's settings, pins and macro places.
FLOORPLAN_HOOKS ?= $(PROJECT_DIR)/flow/pins.tcl $(PROJECT_DIR)/flow/macros.tcl
FLOORPLAN_SETTINGS = $(sort $(PROJECT_DIR)/flow/config.mk $(FLOW_CONFIG)) $(FLOORPLAN_HOOKS) \
	$(PROJECT_DIR)/flow/pin_rules.tcl $(PROJECT_DIR)/flow/macro_rules.tcl \
	$(PROJECT_DIR)/flow/pdn.tcl $(PROJECT_DIR)/flow/scan_swap.tcl $(PROJECT_DIR)/constraints/func.sdc
PLACE_SETTINGS = $(PROJECT_DIR)/flow/scan_stitch.tcl $(PROJECT_DIR)/flow/spares.tcl $(PROJECT_DIR)/flow/place_repair.tcl $(TOOLS_DIR)/laypnr_place.tcl
CTS_SETTINGS = $(PROJECT_DIR)/flow/cts.tcl $(PROJECT_DIR)/flow/cts_repair.tcl $(PROJECT_DIR)/flow/scan_reorder.tcl
FINISH_SETTINGS = $(PROJECT_DIR)/flow/final_report.tcl
STAMPS = $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place $(FLOW_STAMPS)/cts $(FLOW_STAMPS)/finish

# Each stage's inputs are summed, and a sum file is rewritten only when a sum changes, so a stage
# is redone when its inputs' content changes and not when only their dates do. The sums are made
# even under make -n (the lines that start with +), and make then reads the sum file's date again,
# so that make -n lists only the stages whose inputs changed content. A sum names each file by its
# path in the project, so a clone in another folder sums the same.
SUM_synth = $(RTL_FILES) $(PROJECT_DIR)/constraints/func.sdc $(TOOLS_DIR)/synth.tcl
SUM_floorplan = $(FLOORPLAN_SETTINGS)
SUM_place = $(PLACE_SETTINGS)
SUM_cts = $(CTS_SETTINGS)
SUM_finish = $(FINISH_SETTINGS)

$(FLOW_STAMPS)/%.sum: FORCE
	+@mkdir -p $(@D)
	+@cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(SUM_$*)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/floorplan.sum $(FLOW_RESULTS)/1_2_yosys.v
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW) clean_floorplan
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/place.sum
	$(FLOW) clean_place
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/cts.sum
	$(FLOW) clean_cts
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOW_STAMPS)/finish: $(FLOW_STAMPS)/finish.sum
	$(FLOW) clean_finish
	mkdir -p $(FLOW_STAMPS) && touch $@

# LAYOUT
# Each stage leaves a DEF beside its database, for tools that can't read the flow's .odb. The
# flow's own make runs even under make -n (+), in the same dry-run mode, so that make -n lists the
# flow's steps that would run and not every stage.
.PHONY: floorplan place cts grt route finish flow-clean
floorplan: synth $(STAMPS)
	+$(FLOW) floorplan
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $(FLOW_RESULTS)/2_floorplan.def

place: floorplan
	+$(FLOW) place
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def

cts: place
	+$(FLOW) cts
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $(FLOW_RESULTS)/4_cts.def

grt: cts
	+$(FLOW) grt
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $(FLOW_RESULTS)/5_1_grt.def

route: grt
	+$(FLOW) route
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $(FLOW_RESULTS)/5_route.def

# The final stage writes 6_final.def itself, and the GDS is merged from it with the cells' layouts.
# The merge follows the content of 6_final.def, as the stages follow their inputs: the flow's own
# merge target hangs on a phony check for KLayout, so its finish would merge again on every call.
SUM_gds = $(FLOW_RESULTS)/6_final.def

finish: route
	+$(FLOW) $(FLOW_LOGS)/6_report.log $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc
	+$(MAKE) -f $(TOOLS_DIR)/tools.mk $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/gds.sum
	$(FLOW) do-gds

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	echo 'read_db $<; write_def $@' > $(FLOW_WORK)/write_$*_def.tcl
	$(LAYPNR) -exit $(FLOW_WORK)/write_$*_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK) $(VIEWS) $(PROJECT_DIR)/build/b0 $(PROJECT_DIR)/build/b1 $(PROJECT_DIR)/build/b1-held \
		$(PROJECT_DIR)/build/b2 $(PROJECT_DIR)/build/b3 $(PROJECT_DIR)/build/rect $(PROJECT_DIR)/build/c0

# CHECKS OF A STAGE
# STAGE names the database (3_place by default).
.PHONY: place-timing path-classes check-floorplan
place-timing:
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=$(or $(STAGE),3_place)_timing

# Setup slack by path class; PATHS_SPEF names extracted wires for a routed stage.
path-classes:
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=$(or $(STAGE),3_place)_path_classes \
		PATHS_DATABASE=$(FLOW_RESULTS)/$(or $(STAGE),3_place).odb PATHS_SPEF=$(PATHS_SPEF) \
		PATHS_OUTPUT=$(FLOW_REPORTS)/$(or $(STAGE),3_place)_path_classes.txt

check-floorplan:
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=$(or $(STAGE),3_place)_check_floorplan

# PICTURES
# laypnr draws nothing, so OpenROAD draws from the DEF.
.PHONY: pictures
pictures: $(PROJECT_DIR)/doc/layout.png $(PROJECT_DIR)/build/pictures/place_congestion.png

$(PROJECT_DIR)/doc/layout.png: $(FLOW_RESULTS)/6_final.def $(PROJECT_DIR)/flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# The placement under a congestion map, from OpenROAD's own global route of the placed DEF.
$(PROJECT_DIR)/build/pictures/place_congestion.png: $(FLOW_RESULTS)/3_place.def $(PROJECT_DIR)/flow/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=500 PICTURE_CONGESTION=1 FLOW_HOME=$(FLOW_HOME) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(PROJECT_DIR)/flow/picture.tcl > $(FLOW_LOGS)/picture_congestion.log 2>&1

# SIGN-OFF
# The whole flow of the seven grades from a clean build, then every check of A0, B0, B1, B2, B3,
# pte-rect and C0, one sign-off at a time. signoff-partial runs the quick checks on the A0 layout as it
# stands.
.PHONY: signoff signoff-partial
signoff:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk flow-clean
	$(MAKE) -C $(PROJECT_DIR) finish views pictures b0 views-b0 b1 views-b1 b2 views-b2 b3 views-b3 \
		rect views-rect c0 views-c0
	status=0; \
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/pte.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-a0 || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks STAGE=6_final || status=1; \
	$(SIGNOFF) run signoff/pte.toml -D variant=b0 -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-b0 || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks-b0 || status=1; \
	$(SIGNOFF) run signoff/pte.toml -D variant=b1 -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-b1 || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks-b1 || status=1; \
	$(SIGNOFF) run signoff/pte.toml -D variant=b2 -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-b2 || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks-b2 || status=1; \
	$(SIGNOFF) run signoff/pte.toml -D variant=b3 -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-b3 || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks-b3 || status=1; \
	$(SIGNOFF) run signoff/pte.toml -D variant=rect -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-rect || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks-rect || status=1; \
	$(SIGNOFF) run signoff/pte.toml -D variant=c0 -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/pte-c0 || status=1; \
	$(MAKE) -C $(PROJECT_DIR) own-checks-c0 || status=1; \
	exit $$status

signoff-partial:
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/pte.toml -j $(THREADS) \
		--only slack,electrical,clocks,placement,routing --out build/signoff-partial
