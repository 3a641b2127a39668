# The power rules bench (tests/pte_rules_tb.sv) on poppy: on a grade's RTL, on its synthesized and
# final netlists, and on copies of the RTL with the faults of tests/cases.

ifndef TOOLS_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

POWER_RULES_OUT = $(PROJECT_DIR)/build/power_rules
POWER_RULES_CELLS = $(POWER_RULES_OUT)/cells
POWER_RULES_STARTS ?= 2
GRADE ?= a0
NETLIST ?= synth

# GRADES
# The netlists are read where each grade's build leaves them; POWER_RULES_BUILD may name another
# build folder.
POWER_RULES_BUILD ?= $(PROJECT_DIR)/build
POWER_RULES_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

POWER_RULES_DESIGN_a0 = $(PROJECT_DIR)/design.json
POWER_RULES_DESIGN_b0 = $(PROJECT_DIR)/designs/b0.json
POWER_RULES_DESIGN_b1 = $(PROJECT_DIR)/designs/b1.json
POWER_RULES_DESIGN_b2 = $(PROJECT_DIR)/designs/b2.json
POWER_RULES_DESIGN_b3 = $(PROJECT_DIR)/designs/b3.json
POWER_RULES_DESIGN_rect = $(PROJECT_DIR)/designs/rect.json
POWER_RULES_DESIGN_c0 = $(PROJECT_DIR)/designs/c0.json

POWER_RULES_NETLIST_a0_synth = $(POWER_RULES_BUILD)/flow/results/asap7/pte/base/1_2_yosys.v
POWER_RULES_NETLIST_a0_final = $(POWER_RULES_BUILD)/flow/results/asap7/pte/base/6_final.v
POWER_RULES_NETLIST_b0_synth = $(POWER_RULES_NETLIST_a0_synth)
POWER_RULES_NETLIST_b0_final = $(POWER_RULES_BUILD)/b0/6_final.v
POWER_RULES_NETLIST_b1_synth = $(POWER_RULES_BUILD)/b1/synth/1_2_yosys.v
POWER_RULES_NETLIST_b1_final = $(POWER_RULES_BUILD)/b1/final/6_final.v
POWER_RULES_NETLIST_b2_synth = $(POWER_RULES_BUILD)/b2/synth/1_2_yosys.v
POWER_RULES_NETLIST_b2_final = $(POWER_RULES_BUILD)/b2/final/6_final.v
POWER_RULES_NETLIST_b3_synth = $(POWER_RULES_BUILD)/b3/results/asap7/pte/base/1_2_yosys.v
POWER_RULES_NETLIST_b3_final = $(POWER_RULES_BUILD)/b3/results/asap7/pte/base/6_final.v
POWER_RULES_NETLIST_rect_synth = $(POWER_RULES_BUILD)/rect/results/asap7/pte/base/1_2_yosys.v
POWER_RULES_NETLIST_rect_final = $(POWER_RULES_BUILD)/rect/results/asap7/pte/base/6_final.v
POWER_RULES_NETLIST_c0_synth = $(POWER_RULES_BUILD)/c0/results/asap7/pte/base/1_2_yosys.v
POWER_RULES_NETLIST_c0_final = $(POWER_RULES_BUILD)/c0/results/asap7/pte/base/6_final.v

# A0 and B0 run the frozen bench, B2 and B3 their own patched copies, and the other grades B1's.
POWER_RULES_SOURCE_DIR = $(if $(filter b2,$(GRADE)),$(B2_SOURCE_DIR),$(if $(filter b3,$(GRADE)),$(B3_SOURCE_DIR),$(B1_SOURCE_DIR)))
POWER_RULES_BENCH_DIR = $(if $(filter a0 b0,$(GRADE)),$(PROJECT_DIR)/tb,$(POWER_RULES_SOURCE_DIR)/tb)
POWER_RULES_BENCH = $(POWER_RULES_BENCH_DIR)/pte_model.sv $(POWER_RULES_BENCH_DIR)/pte_tb.sv $(PROJECT_DIR)/tests/pte_rules_tb.sv
POWER_RULES_SOURCE = $(if $(filter a0 b0,$(GRADE)),,$(POWER_RULES_SOURCE_DIR)/patched)
POWER_RULES_RTL_DIR = $(if $(filter a0 b0,$(GRADE)),$(PROJECT_DIR)/rtl,$(POWER_RULES_SOURCE_DIR)/rtl)
POWER_RULES_RUN = $(TOOLS_DIR)/power_rules.sh $(POWER_RULES_DESIGN_$(GRADE))

.PHONY: power-rules-rtl power-rules-gates power-rules-netlists power-rules-faults

# CELL MODELS
# As for the scan shift: the kit models only the RVT cells, so the LVT and SLVT names are copies.
$(POWER_RULES_CELLS)/cells.stamp:
	mkdir -p $(POWER_RULES_CELLS)
	for file in $(POWER_RULES_KIT)/asap7sc7p5t_*.v $(POWER_RULES_KIT)/empty.v; do \
		name=$$(basename $$file .v); \
		for vt in R L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(POWER_RULES_CELLS)/$${name}_$$vt.v; done; \
	done
	touch $@

# RTL
# The RTL takes its clock gate cell from the kit's model, as the four-state run does.
power-rules-rtl: $(POWER_RULES_SOURCE)
	$(POWER_RULES_RUN) $(POWER_RULES_OUT)/$(GRADE)_rtl 0 $(PROJECT_DIR)/rtl/models/*.sv \
		$(POWER_RULES_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(addprefix $(PROJECT_DIR)/,$(shell python3 $(TOOLS_DIR)/rtl_files.py $(POWER_RULES_DESIGN_$(GRADE)))) \
		$(POWER_RULES_BENCH)

# NETLISTS
power-rules-gates: $(POWER_RULES_CELLS)/cells.stamp $(POWER_RULES_SOURCE)
	test -f $(POWER_RULES_NETLIST_$(GRADE)_$(NETLIST))
	$(POWER_RULES_RUN) $(POWER_RULES_OUT)/$(GRADE)_$(NETLIST) $(POWER_RULES_STARTS) \
		$(POWER_RULES_CELLS)/*.v $(PROJECT_DIR)/rtl/models/*.sv \
		$(POWER_RULES_NETLIST_$(GRADE)_$(NETLIST)) $(POWER_RULES_BENCH)

# Every grade's two netlists, one after another, with a line each at the end.
POWER_RULES_NETLISTS = a0_synth a0_final b0_synth b0_final b1_synth b1_final b2_synth b2_final b3_synth b3_final \
	rect_synth rect_final c0_synth c0_final

power-rules-netlists:
	@mkdir -p $(POWER_RULES_OUT); failed=""; \
	for item in $(POWER_RULES_NETLISTS); do \
		$(MAKE) --no-print-directory power-rules-gates GRADE=$${item%_*} NETLIST=$${item#*_} \
			> $(POWER_RULES_OUT)/$$item.log 2>&1 || failed="$$failed $$item"; \
		echo "$$item: $$(tail -n 2 $(POWER_RULES_OUT)/$$item.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "power rules failed on:$$failed"; exit 1; fi

# FAULTS
# Each patch in tests/cases remakes one surviving mutant on a copy of the grade's RTL, and every run
# of the bench on that copy must fail with the rule that the patch breaks.
POWER_RULES_FAULTS = record_bank_idle_read:record_bank_access counter_gate_open:counter_gate

power-rules-faults: $(POWER_RULES_SOURCE)
	@failed=""; \
	for fault in $(POWER_RULES_FAULTS); do \
		name=$${fault%%:*}; rule=$${fault#*:}; copy=$(POWER_RULES_OUT)/faults/$(GRADE)_$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp -r $(POWER_RULES_RTL_DIR) $$copy/; \
		patch -d $$copy -p1 --no-backup-if-mismatch < $(PROJECT_DIR)/tests/cases/$$name.patch > /dev/null || exit 1; \
		! diff -rq $(POWER_RULES_RTL_DIR) $$copy/rtl > /dev/null || exit 1; \
		rtl=""; for file in $(shell python3 $(TOOLS_DIR)/rtl_files.py $(POWER_RULES_DESIGN_$(GRADE))); do \
			rtl="$$rtl $$copy/rtl/$$(basename $$file)"; done; \
		EXPECT_RULE=$$rule $(POWER_RULES_RUN) $$copy/runs 0 $(PROJECT_DIR)/rtl/models/*.sv \
			$(POWER_RULES_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $$rtl $(POWER_RULES_BENCH) \
			> $$copy/run.log 2>&1 || failed="$$failed $$name"; \
		echo "$$name ($$rule):"; cat $$copy/runs/results.txt; tail -n 2 $$copy/run.log; \
	done; \
	if [ -n "$$failed" ]; then echo "faults not caught:$$failed"; exit 1; fi
