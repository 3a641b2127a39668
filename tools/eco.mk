# B0, the timing ECO of the routed A0 database at 943 ps. The rounds run on laypnr in the flow's b0
# variant. Each round starts from parasitics that OpenROAD extracts from the previous DEF, because
# laypnr's own extraction reads about 9% more capacitance than sign-off's.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

B0_PERIOD = 943
ECO_ROUNDS ?= 1
B0_DIR ?= $(PROJECT_DIR)/build/b0
B0_RESULTS = $(FLOW_WORK)/results/asap7/pte/b0
B0_REPORTS = $(FLOW_WORK)/reports/asap7/pte/b0
B0_LOGS = $(FLOW_WORK)/logs/asap7/pte/b0
# laypnr's repair keeps to the changes that the ECO allows: no logic rebuilt, no register copied,
# no cell moved, and hold padding only on ends that miss.
ECO_SETUP_OPTIONS = -skip_remap -skip_cell_moves -copy_registers off
ECO_HOLD_OPTIONS = -hold_missed_only -skip_cell_moves
ECO_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) FLOW_VARIANT=b0 CLK_PERIOD=$(B0_PERIOD) \
	ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"

# RESTARTS
# The rounds are redone when A0's final database or the ECO's scripts and settings change content.
SUM_eco = $(PROJECT_DIR)/flow/eco_round.tcl $(PROJECT_DIR)/flow/eco_extract.tcl $(PROJECT_DIR)/flow/eco_report.tcl \
	$(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/final_report.tcl \
	$(TOOLS_DIR)/eco.mk
SUM_eco_start = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def

$(FLOW_STAMPS)/eco_start.sum: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def FORCE
	+@mkdir -p $(@D)
	+@cd $(PROJECT_DIR) && sha256sum $(patsubst $(PROJECT_DIR)/%,%,$(SUM_eco_start)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A missing A0 database is built first; its DEF follows from it by tools.mk's rule.
$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk finish

# ROUNDS
# Database N is the result of round N, and database 0 is A0's final one. Round N starts from
# database N-1 and its parasitics. Each database's report reads one corner a session, as sign-off
# does.
eco_database = $(if $(filter 0,$(1)),$(FLOW_RESULTS)/6_final,$(B0_RESULTS)/eco_$(1))
eco_source = $(if $(filter 0,$(1)),$(FLOW_STAMPS)/eco_start.sum,$(B0_RESULTS)/eco_$(1).odb)

define eco_timing
$(B0_RESULTS)/eco_$(1).spef: $(call eco_source,$(1)) $(FLOW_STAMPS)/eco.sum
	mkdir -p $(B0_RESULTS)
	$(ECO_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=eco_$(1)_extract ECO_DEF=$(call eco_database,$(1)).def ECO_SPEF=$$@

$(B0_REPORTS)/eco_$(1).rpt: $(B0_RESULTS)/eco_$(1).spef
	mkdir -p $(B0_REPORTS)
	for corner in slow fast; do \
		$(ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_report.tcl \
			RUN_LOG_NAME_STEM=eco_$(1)_timing_$$$$corner ECO_CORNER=$$$$corner \
			ECO_DATABASE=$(call eco_database,$(1)).odb ECO_SPEF=$$< > /dev/null || exit 1; \
	done
	grep -hv '^read ' $(B0_LOGS)/eco_$(1)_timing_slow.log $(B0_LOGS)/eco_$(1)_timing_fast.log > $$@
endef

define eco_round
$(B0_RESULTS)/eco_$(1).odb: $(call eco_source,$(2)) $(B0_RESULTS)/eco_$(2).spef $(FLOW_STAMPS)/eco.sum
	$(ECO_FLOW) OPENROAD_EXE=$(LAYPNR) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=eco_$(1) \
		ECO_ROUND=$(1) ECO_INPUT=$(call eco_database,$(2)).odb ECO_SPEF=$(B0_RESULTS)/eco_$(2).spef \
		ECO_OUTPUT=$(B0_RESULTS)/eco_$(1)
endef

ECO_ROUND_NUMBERS := $(shell seq 1 $(ECO_ROUNDS))
$(foreach round,0 $(ECO_ROUND_NUMBERS),$(eval $(call eco_timing,$(round))))
$(foreach round,$(ECO_ROUND_NUMBERS),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))
ECO_REPORTS = $(foreach round,0 $(ECO_ROUND_NUMBERS),$(B0_REPORTS)/eco_$(round).rpt)

# FINISH
# The last round's database is the variant's 6_1_fill, and the flow's own final report and GDS
# merge make the rest.
$(B0_RESULTS)/6_1_fill.odb: $(B0_RESULTS)/eco_$(ECO_ROUNDS).odb
	cp $< $@
	cp $(B0_RESULTS)/eco_$(ECO_ROUNDS).sdc $(B0_RESULTS)/6_1_fill.sdc

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) OPENROAD_EXE=$(LAYPNR) do-6_report do-gds
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc

B0_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef 6_final.sdc
$(addprefix $(B0_DIR)/,$(B0_FILES)): $(B0_DIR)/%: $(B0_RESULTS)/6_final.gds
	mkdir -p $(B0_DIR)
	cp $(B0_RESULTS)/$* $@

.PHONY: b0 eco-reports
b0: $(addprefix $(B0_DIR)/,$(B0_FILES)) eco-reports

eco-reports: $(ECO_REPORTS)
