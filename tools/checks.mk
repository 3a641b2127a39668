# Checks beside sign-off on eqcheck, poppy and laypnr. STAGE names the layout database (3_place by default).

CHECKS_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_PROJECT := $(patsubst %/,%,$(dir $(CHECKS_TOOLS)))
CHECKS_RESULTS = $(CHECKS_PROJECT)/build/flow/results/asap7/pte/base
CHECKS_OUT = $(CHECKS_PROJECT)/build/checks
CHECKS_STAGE = $(or $(STAGE),3_place)
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy

.PHONY: equivalence equivalence-synth equivalence-fault scan-shift scan-shift-faults four-state four-state-fault targets targets-fault

# NETLISTS AND CHAINS FROM THE LAYOUT DATABASE
$(CHECKS_OUT)/%.v: $(CHECKS_RESULTS)/%.odb $(CHECKS_TOOLS)/write_netlist.tcl
	mkdir -p $(CHECKS_OUT)
	DATABASE=$< NETLIST=$@ $(LAYPNR) -exit $(CHECKS_TOOLS)/write_netlist.tcl > $(CHECKS_OUT)/$*_netlist.log 2>&1

$(CHECKS_OUT)/%_chains.txt: $(CHECKS_RESULTS)/%.odb $(CHECKS_PROJECT)/checks/scan_chains.tcl
	mkdir -p $(CHECKS_OUT)
	DATABASE=$< CHAINS_FILE=$@ ORDER_FILE=$(CHECKS_OUT)/$*_order.txt \
		$(LAYPNR) -exit $(CHECKS_PROJECT)/checks/scan_chains.tcl > $(CHECKS_OUT)/$*_chains.log 2>&1

# EQUIVALENCE
# The placed netlist is the last of the flow in CI; the synthesized one is the first step.
equivalence: $(CHECKS_OUT)/$(CHECKS_STAGE).v
	$(CHECKS_TOOLS)/equivalence.sh $(CHECKS_STAGE) $<

equivalence-synth:
	$(CHECKS_TOOLS)/equivalence.sh synth $(CHECKS_RESULTS)/1_2_yosys.v

# eqcheck must find a difference at the port in a copy of the netlist in which one input of the gate
# that feeds the register of s_axi_awready is inverted. A pass, an undecided search (exit 2) or a
# crash fails the target.
EQUIVALENCE_FAULT = $(CHECKS_OUT)/equivalence_fault
EQUIVALENCE_FAULT_PORT = s_axi_awready

equivalence-fault: $(CHECKS_OUT)/$(CHECKS_STAGE).v
	mkdir -p $(EQUIVALENCE_FAULT)
	python3 $(CHECKS_PROJECT)/tests/plant_netlist_fault.py $< $(EQUIVALENCE_FAULT)/$(CHECKS_STAGE).v \
		$(EQUIVALENCE_FAULT_PORT) > $(EQUIVALENCE_FAULT)/planted.txt
	cat $(EQUIVALENCE_FAULT)/planted.txt
	status=0; EQUIVALENCE_WORK=$(EQUIVALENCE_FAULT)/work $(CHECKS_TOOLS)/equivalence.sh fault \
		$(EQUIVALENCE_FAULT)/$(CHECKS_STAGE).v > $(EQUIVALENCE_FAULT)/run.log 2>&1 || status=$$?; \
	tail -n 2 $(EQUIVALENCE_FAULT)/run.log; test $$status -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIVALENCE_FAULT)/work/eqcheck.log
	grep 'Found difference for PO: $(EQUIVALENCE_FAULT_PORT) ' $(EQUIVALENCE_FAULT)/work/eqcheck.log
	grep -o '"why": *"[^"]*"' $(EQUIVALENCE_FAULT)/work/report.json

# SCAN SHIFT
scan-shift: $(CHECKS_OUT)/$(CHECKS_STAGE).v $(CHECKS_OUT)/$(CHECKS_STAGE)_chains.txt
	$(CHECKS_TOOLS)/scan_shift.sh $^ $(CHECKS_OUT)/scan/$(CHECKS_STAGE).log

# The bench must fail on two bad copies of the netlist: two flops of different chains that trade
# scan inputs (lengths unchanged), and one open scan input.
SCAN_FAULTS = $(CHECKS_OUT)/scan/faults
scan-shift-faults: $(CHECKS_OUT)/$(CHECKS_STAGE).v $(CHECKS_OUT)/$(CHECKS_STAGE)_chains.txt
	mkdir -p $(SCAN_FAULTS)
	order=$(CHECKS_OUT)/$(CHECKS_STAGE)_order.txt; \
	python3 $(CHECKS_PROJECT)/tests/break_scan_chain.py $< $(SCAN_FAULTS)/swapped.v swap \
		"$$(awk '$$1 == 2 && $$2 == 400 { print $$3 }' $$order)" "$$(awk '$$1 == 5 && $$2 == 400 { print $$3 }' $$order)"; \
	python3 $(CHECKS_PROJECT)/tests/break_scan_chain.py $< $(SCAN_FAULTS)/cut.v cut \
		"$$(awk '$$1 == 7 && $$2 == 500 { print $$3 }' $$order)"
	! $(CHECKS_TOOLS)/scan_shift.sh $(SCAN_FAULTS)/swapped.v $(word 2,$^) $(SCAN_FAULTS)/swapped.log
	! $(CHECKS_TOOLS)/scan_shift.sh $(SCAN_FAULTS)/cut.v $(word 2,$^) $(SCAN_FAULTS)/cut.log
	grep -q 'SCAN SHIFT FAIL' $(SCAN_FAULTS)/swapped.log
	grep -q 'SCAN SHIFT FAIL' $(SCAN_FAULTS)/cut.log

# FOUR-STATE SIMULATION
# The bench must fail on a copy of the RTL in which the bitmap port's data_valid has lost its reset.
FOUR_STATE_OUT = $(CHECKS_OUT)/four_state
FOUR_STATE_RTL = $(shell python3 $(CHECKS_TOOLS)/rtl_files.py $(CHECKS_PROJECT)/design.json)
FOUR_STATE = cd $(CHECKS_PROJECT) && $(POPPY) sim rtl/models/*.sv \
	/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/four_state_tb.sv \
	--top four_state_tb --seed 1

four-state:
	mkdir -p $(FOUR_STATE_OUT)
	$(FOUR_STATE) $(FOUR_STATE_RTL) > $(FOUR_STATE_OUT)/rtl.log 2>&1 || { tail -n 20 $(FOUR_STATE_OUT)/rtl.log; exit 1; }
	tail -n 2 $(FOUR_STATE_OUT)/rtl.log

four-state-fault:
	mkdir -p $(FOUR_STATE_OUT)/fault
	sed '/^      data_valid <= 1.b0;/d' $(CHECKS_PROJECT)/rtl/bitmap_port.sv > $(FOUR_STATE_OUT)/fault/bitmap_port.sv
	! cmp -s $(CHECKS_PROJECT)/rtl/bitmap_port.sv $(FOUR_STATE_OUT)/fault/bitmap_port.sv
	! ( $(FOUR_STATE) $(filter-out rtl/bitmap_port.sv,$(FOUR_STATE_RTL)) $(FOUR_STATE_OUT)/fault/bitmap_port.sv \
		> $(FOUR_STATE_OUT)/fault/rtl.log 2>&1 )
	grep -m 3 'unknown control output' $(FOUR_STATE_OUT)/fault/rtl.log

# TARGETS
# Utilization is held at the floorplan, where the outline is sized; the clock figures need a tree,
# so the second database is 4_cts unless STAGE names a later one. targets-fault tightens the SLVT
# cap to 5% to see the check fail.
TARGET_STAGES = 2_floorplan $(or $(STAGE),4_cts)
TARGETS = for stage in $(TARGET_STAGES); do \
		DATABASE=$(CHECKS_RESULTS)/$$stage.odb $(LAYPNR) -exit $(CHECKS_PROJECT)/checks/targets.tcl \
			> $(CHECKS_OUT)/targets/$${stage}$(1).log 2>&1 || failed=1; \
		grep -E '^(cells|utilization|clock|  |trees|MISS|targets)' $(CHECKS_OUT)/targets/$${stage}$(1).log \
			|| tail -n 3 $(CHECKS_OUT)/targets/$${stage}$(1).log; \
	done; test -z "$$failed"

targets:
	mkdir -p $(CHECKS_OUT)/targets
	$(call TARGETS,)

targets-fault:
	mkdir -p $(CHECKS_OUT)/targets
	! ( export SLVT_CAP_PCT=5; $(call TARGETS,_slvt5) )
	grep -q 'MISS: SLVT share' $(CHECKS_OUT)/targets/$(or $(STAGE),4_cts)_slvt5.log

# CELL CLASSES
# What the flow adds to the synthesized netlist, by class and by unit, in the final database unless
# STAGE names another. cell-classes-fault must see it fail on a missing database and on cells of no
# known class (the hold buffers, with their class left out).
.PHONY: cell-classes cell-classes-fault
CELL_CLASSES_OUT = $(CHECKS_OUT)/cell_classes
CELL_CLASSES = SYNTH_NETLIST=$(CHECKS_RESULTS)/1_2_yosys.v $(LAYPNR) -exit $(CHECKS_PROJECT)/checks/cell_classes.tcl

cell-classes:
	mkdir -p $(CELL_CLASSES_OUT)
	DATABASE=$(CHECKS_RESULTS)/$(or $(STAGE),6_final).odb OUT_DIR=$(CELL_CLASSES_OUT) $(CELL_CLASSES) \
		> $(CELL_CLASSES_OUT)/run.log 2>&1 || { tail -n 20 $(CELL_CLASSES_OUT)/run.log; exit 1; }
	grep -E '^(cells|hold buffers|total|CELL CLASSES) ' $(CELL_CLASSES_OUT)/run.log

cell-classes-fault:
	mkdir -p $(CELL_CLASSES_OUT)/fault
	! DATABASE=$(CELL_CLASSES_OUT)/fault/missing.odb OUT_DIR=$(CELL_CLASSES_OUT)/fault $(CELL_CLASSES) \
		> $(CELL_CLASSES_OUT)/fault/missing.log 2>&1
	grep 'FAIL: cannot read' $(CELL_CLASSES_OUT)/fault/missing.log
	! DROP_CLASS=hold DATABASE=$(CHECKS_RESULTS)/6_final.odb OUT_DIR=$(CELL_CLASSES_OUT)/fault $(CELL_CLASSES) \
		> $(CELL_CLASSES_OUT)/fault/unknown.log 2>&1
	grep -o 'FAIL: [0-9]* cells of no known class' $(CELL_CLASSES_OUT)/fault/unknown.log
