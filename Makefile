SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/views.mk
include tools/eco.mk
include tools/b1.mk
include tools/b2.mk
include tools/b3.mk
include tools/rect.mk
include tools/c0.mk
include tools/mutant22.mk
-include tools/checks.mk
include tools/bench.mk
include tools/power_rules.mk
include tools/ci.mk
-include model/model.mk

CONFIG = signoff/pte.toml
CI_OUT = build/ci

.PHONY: all function early ci own-checks own-checks-b0 own-checks-b1 own-checks-b2 own-checks-b3 own-checks-rect \
	own-checks-c0

# Every result of the A0 layout, from the committed files.
all: finish views pictures

# BENCH, COVERAGE AND MUTANTS
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# THE PROJECT'S OWN CHECKS ON A LAYOUT STAGE
# Each runs, and the target fails if any of them failed. make signoff runs them on 6_final.
OWN_CHECKS = equivalence scan-shift four-state targets

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# THE OWN CHECKS ON B0
# The final B0 netlist against the RTL, its scan chains and its targets. B0 has no floorplan of its
# own, so the targets read its final database alone.
OWN_CHECKS_B0 = equivalence scan-shift targets
B0_CHECKS = STAGE=6_final CHECKS_RESULTS=$(B0_DIR) CHECKS_OUT=$(CURDIR)/build/checks/b0 TARGET_STAGES=6_final \
	EQUIVALENCE_WORK=$(CURDIR)/build/equivalence/b0

own-checks-b0:
	@failed=""; \
	for check in $(OWN_CHECKS_B0); do $(MAKE) --no-print-directory $$check $(B0_CHECKS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of B0 failed:$$failed"; exit 1; fi

# THE OWN CHECKS ON B1
# The final B1 netlist against the patched RTL, with the stages of its own synthesis as hints, its
# scan chains and its targets, and the four-state run on the patched RTL.
OWN_CHECKS_B1 = equivalence scan-shift four-state targets
B1_CHECKS = STAGE=6_final CHECKS_RESULTS=$(B1_DIR) CHECKS_OUT=$(CURDIR)/build/checks/b1 TARGET_STAGES=6_final \
	EQUIVALENCE_WORK=$(CURDIR)/build/equivalence/b1 EQUIVALENCE_DESIGN=designs/b1.json \
	EQUIVALENCE_STAGES=$(B1_SYNTH)/1_2_stages FOUR_STATE_RTL="$(shell python3 tools/rtl_files.py designs/b1.json)"

own-checks-b1: $(B1_SOURCE_DIR)/patched
	@failed=""; \
	for check in $(OWN_CHECKS_B1); do $(MAKE) --no-print-directory $$check $(B1_CHECKS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of B1 failed:$$failed"; exit 1; fi

# THE OWN CHECKS ON B2
# As B1's: the final netlist against B2's patched RTL with the stages of its own synthesis as
# hints, its scan chains, its targets and the four-state run on the patched RTL.
OWN_CHECKS_B2 = equivalence scan-shift four-state targets
B2_CHECKS = STAGE=6_final CHECKS_RESULTS=$(B2_DIR) CHECKS_OUT=$(CURDIR)/build/checks/b2 TARGET_STAGES=6_final \
	EQUIVALENCE_WORK=$(CURDIR)/build/equivalence/b2 EQUIVALENCE_DESIGN=designs/b2.json \
	EQUIVALENCE_STAGES=$(B2_SYNTH)/1_2_stages FOUR_STATE_RTL="$(shell python3 tools/rtl_files.py designs/b2.json)"

own-checks-b2: $(B2_SOURCE_DIR)/patched
	@failed=""; \
	for check in $(OWN_CHECKS_B2); do $(MAKE) --no-print-directory $$check $(B2_CHECKS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of B2 failed:$$failed"; exit 1; fi

# THE OWN CHECKS ON B3
# As C0's: the final netlist against B3's patched RTL with the stages of its own synthesis as
# hints, its scan chains, its targets on its floorplan and final layout, the four-state run on the
# patched RTL, and its abstract against A0's.
OWN_CHECKS_B3 = equivalence scan-shift four-state targets lef-match
B3_CHECKS = STAGE=6_final CHECKS_RESULTS=$(B3_RESULTS) CHECKS_OUT=$(CURDIR)/build/checks/b3 \
	EQUIVALENCE_WORK=$(CURDIR)/build/equivalence/b3 EQUIVALENCE_DESIGN=designs/b3.json \
	EQUIVALENCE_STAGES=$(B3_RESULTS)/1_2_stages FOUR_STATE_RTL="$(shell python3 tools/rtl_files.py designs/b3.json)" \
	LEF_MATCH_GRADE=b3

own-checks-b3: $(B3_SOURCE_DIR)/patched
	@failed=""; \
	for check in $(OWN_CHECKS_B3); do $(MAKE) --no-print-directory $$check $(B3_CHECKS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of B3 failed:$$failed"; exit 1; fi

# THE OWN CHECKS ON PTE-RECT
# The final netlist against the patched RTL, with the stages of its own synthesis as hints, its
# scan chains, its targets on its floorplan and final layout, and the four-state run on the
# patched RTL.
OWN_CHECKS_RECT = equivalence scan-shift four-state targets
RECT_CHECKS = STAGE=6_final CHECKS_RESULTS=$(RECT_RESULTS) CHECKS_OUT=$(CURDIR)/build/checks/rect \
	EQUIVALENCE_WORK=$(CURDIR)/build/equivalence/rect EQUIVALENCE_DESIGN=designs/rect.json \
	EQUIVALENCE_STAGES=$(RECT_RESULTS)/1_2_stages FOUR_STATE_RTL="$(shell python3 tools/rtl_files.py designs/rect.json)"

own-checks-rect: $(B1_SOURCE_DIR)/patched
	@failed=""; \
	for check in $(OWN_CHECKS_RECT); do $(MAKE) --no-print-directory $$check $(RECT_CHECKS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of pte-rect failed:$$failed"; exit 1; fi

# THE OWN CHECKS ON C0
# The final netlist against the patched RTL, with the stages of its own synthesis as hints, its
# scan chains, its targets on its floorplan and final layout, the four-state run on the patched
# RTL, and its abstract against A0's.
OWN_CHECKS_C0 = equivalence scan-shift four-state targets lef-match
C0_CHECKS = STAGE=6_final CHECKS_RESULTS=$(C0_RESULTS) CHECKS_OUT=$(CURDIR)/build/checks/c0 \
	EQUIVALENCE_WORK=$(CURDIR)/build/equivalence/c0 EQUIVALENCE_DESIGN=designs/c0.json \
	EQUIVALENCE_STAGES=$(C0_RESULTS)/1_2_stages FOUR_STATE_RTL="$(shell python3 tools/rtl_files.py designs/c0.json)"

own-checks-c0: $(B1_SOURCE_DIR)/patched
	@failed=""; \
	for check in $(OWN_CHECKS_C0); do $(MAKE) --no-print-directory $$check $(C0_CHECKS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of C0 failed:$$failed"; exit 1; fi

# C0 AND B3 ABSTRACTS AGAINST A0'S
# C0 and B3 take A0's place on the chip with the same top level, so each abstract must match A0's
# in size, outline, signal pins and supply shapes (LEF_MATCH_GRADE names the grade, C0 by
# default). lef-match-fault moves one pin by 2 um and must see the check name it.
LEF_MATCH_GRADE ?= c0
LEF_MATCH_OUT = build/checks/$(LEF_MATCH_GRADE)

.PHONY: lef-match lef-match-fault
lef-match: $(VIEWS)/$(LEF_MATCH_GRADE)/pte.lef
	mkdir -p $(LEF_MATCH_OUT)
	set -o pipefail; python3 checks/lef_match.py views/a0/pte.lef $< | tee $(LEF_MATCH_OUT)/lef_match.log

lef-match-fault: $(VIEWS)/$(LEF_MATCH_GRADE)/pte.lef
	mkdir -p $(LEF_MATCH_OUT)/fault
	python3 tests/move_lef_pin.py $< $(LEF_MATCH_OUT)/fault/pte.lef 'descriptor_data[17]' 0 2.0
	! python3 checks/lef_match.py views/a0/pte.lef $(LEF_MATCH_OUT)/fault/pte.lef > $(LEF_MATCH_OUT)/fault/lef_match.log
	grep -F 'LEF MATCH FAIL: signal pin descriptor_data[17]:' $(LEF_MATCH_OUT)/fault/lef_match.log

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early

# CI
# The sign-off's function checks, B3's bench on its patched RTL, the flow through placement with its
# own checks, equivalence of the placed netlist, the early sign-off and the floorplan check, then
# the flows of pte-rect and C0 through placement, each with its floorplan check and early sign-off. Each step is counted, and
# the run fails if any step failed, a failed lock included.
CI_STEPS = ci-function ci-b3-bench ci-place ci-equivalence ci-early ci-floorplan ci-rect-floorplan ci-rect-early \
	ci-c0-floorplan ci-c0-early

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		log=$(CI_OUT)/$$step.log; \
		if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; tail -n 40 $$log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(CI_STEPS)
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-function

# B3's bench on B3's patched RTL. It holds every rule of B2's bench, with the full-rate lane fill,
# and adds the plane failure, so it stands for B2's, which the release runs.
ci-b3-bench: $(B3_SOURCE_DIR)/patched
	$(SIGNOFF) run $(CONFIG) -D variant=b3 --only lock,design,bench --out $(CI_OUT)/signoff-b3-bench

ci-place: place place-checks

ci-equivalence: equivalence

ci-early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(CI_OUT)/signoff-early

ci-floorplan:
	$(MAKE) -f tools/tools.mk check-floorplan

ci-rect-floorplan: rect-place rect-check-floorplan

ci-rect-early: rect-place
	$(SIGNOFF) run $(CONFIG) -D variant=rect --early $(RECT_RESULTS)/3_place.def --out $(CI_OUT)/signoff-rect-early

ci-c0-floorplan: c0-place c0-check-floorplan

ci-c0-early: c0-place
	$(SIGNOFF) run $(CONFIG) -D variant=c0 --early $(C0_RESULTS)/3_place.def --out $(CI_OUT)/signoff-c0-early

# DESIGN REVIEW R-16: THE LANE FILL AT FULL RATE
# A probe of an open finding, not a check, and not part of CI: a copy of the testbench whose
# lane_wait_bound fills its held returns at full rate, in test=same_bank at 980 ps with traffic
# seeds 1 to 6 and at 1.100 ns from four starts. It prints each run's verdict and the returns that
# the lanes dropped, and fails while any run fails. The B2 form runs B2's own bench, which fills at
# full rate already, on B2's RTL.
.PHONY: lane-fill-full-rate lane-fill-full-rate-b2
lane-fill-full-rate:
	tests/lane_fill_probe.sh build/bench-period/lane-fill-full-rate

lane-fill-full-rate-b2: $(B2_SOURCE_DIR)/patched
	tests/lane_fill_probe.sh build/bench-period/lane-fill-full-rate-b2 designs/b2.json

# DESIGN REVIEW R-18: THE PLANE FAILURE
# A probe, not a check, and not part of CI: test=plane_failure on a grade's own RTL at its own period, in ten runs
# over traffic seeds and starts. It prints each run's verdict and the live returns that the lanes dropped, and
# fails when any run fails. A bench without the test gets it from tests/cases/plane_failure.patch. B3's runs for
# 14 timeouts with every live return on a random lane after 150 cycles, so that the good streaks pass the restore
# threshold and the health unit sees one request a cycle for most of the run.
.PHONY: plane-failure plane-failure-b2 plane-failure-b3
plane-failure:
	tests/plane_failure_probe.sh build/bench-period/plane-failure

plane-failure-b2: $(B2_SOURCE_DIR)/patched
	tests/plane_failure_probe.sh build/bench-period/plane-failure-b2 designs/b2.json

plane-failure-b3: $(B3_SOURCE_DIR)/patched
	PLANE_FAILURE_PLUSARGS="+plane_timeouts=14 +plane_lane_random=1 +plane_delay_min=150 +plane_delay_max=150" \
		tests/plane_failure_probe.sh build/bench-period/plane-failure-b3 designs/b3.json

# The rows of the specification's outcome table for dead planes and of its held-bank shares, each in ten
# runs of the plane failure with the row's dead set, TIMEOUT, round trip and run length, on B3's RTL or
# on B2's, which stands for A0 to B2. A probe, not a check: it prints the ranges and fails only when a row
# cannot be read.
.PHONY: plane-outcomes-b3 plane-outcomes-b2
plane-outcomes-b3: $(B3_SOURCE_DIR)/patched
	tests/plane_outcomes_probe.sh build/bench-period/plane-outcomes-b3 designs/b3.json

plane-outcomes-b2: $(B2_SOURCE_DIR)/patched $(B3_SOURCE_DIR)/patched
	BENCH_RTL_DIR=build/b2/source/rtl tests/plane_outcomes_probe.sh build/bench-period/plane-outcomes-b2 designs/b3.json

# HEALTH UNIT AT ONE REQUEST A CYCLE
# A probe, not a check, and not part of CI: test=health_rate on B3's RTL at FILTER_PIPES 4 and 2 (a copy of the
# bench passes the parameter to the design), every path up with each return on its path's own lane, and one dead
# plane of 16 with random lanes over 60,000 cycles, each in five runs over traffic seeds and starts. It prints
# each run's verdict, returns dropped, filtered rate, timeouts against dead probes and clears, and fails when any
# run fails. HEALTH_RATE_PIPES picks other sizes. health-rate-b3-lanes runs the field case, every path up with
# each return on a lane drawn at random, with the reset HEALTH values and with a good streak threshold of 15
# (no health request), at twelve traffic seeds from the zero start. health-rate-b2 and health-rate-b2-lanes run
# the same cases on B2's RTL, which stands for the grades before B3.
HEALTH_RATE_LANES = +test=health_rate +rate_lane_random=1; +test=health_rate +rate_lane_random=1 +rate_quiet=1
HEALTH_RATE_LANE_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12
.PHONY: health-rate-b3 health-rate-b3-lanes health-rate-b2 health-rate-b2-lanes
health-rate-b3: $(B3_SOURCE_DIR)/patched
	tests/health_rate_probe.sh build/bench-period/health-rate-b3 designs/b3.json

health-rate-b3-lanes: $(B3_SOURCE_DIR)/patched
	HEALTH_RATE_RUNS="$(HEALTH_RATE_LANES)" HEALTH_RATE_SEEDS="$(HEALTH_RATE_LANE_SEEDS)" HEALTH_RATE_STARTS= \
		tests/health_rate_probe.sh build/bench-period/health-rate-b3-lanes designs/b3.json

health-rate-b2: $(B2_SOURCE_DIR)/patched $(B3_SOURCE_DIR)/patched
	BENCH_RTL_DIR=build/b2/source/rtl tests/health_rate_probe.sh build/bench-period/health-rate-b2 designs/b3.json

health-rate-b2-lanes: $(B2_SOURCE_DIR)/patched $(B3_SOURCE_DIR)/patched
	BENCH_RTL_DIR=build/b2/source/rtl HEALTH_RATE_RUNS="$(HEALTH_RATE_LANES)" HEALTH_RATE_SEEDS="$(HEALTH_RATE_LANE_SEEDS)" \
		HEALTH_RATE_STARTS= tests/health_rate_probe.sh build/bench-period/health-rate-b2-lanes designs/b3.json

# ROUND TRIPS UP TO THE TIMEOUT
# A probe, not a check, and not part of CI: test=pool_rate on B3's RTL at FILTER_PIPES 4 and 2, over windows of
# round trips (cycles, uniform) from 1 to 400 up to 4,000 to 10,000, each return on a lane drawn at random or on
# its path's own lane, with the reset HEALTH values and with no health request, TIMEOUT 2,500 units (its reset
# value) and 60,000 cycles of traffic, at two traffic seeds. It fails when any run fails.
POOL_RATE_WINDOWS = 1:400 400:900 600:1000 700:1300 850:1100 950:1250 1000:1500 1500:2500 4000:10000
.PHONY: pool-rate-b3
pool-rate-b3: $(B3_SOURCE_DIR)/patched
	runs=; for window in $(POOL_RATE_WINDOWS); do for lanes in 1 0; do for quiet in 0 1; do \
		runs="$$runs+test=pool_rate +rate_round_trip_min=$${window%:*} +rate_round_trip_max=$${window#*:}"; \
		runs="$$runs +rate_lane_random=$$lanes +rate_quiet=$$quiet +rate_timeout=2500 +rate_cycles=60000;"; \
	done; done; done; \
	HEALTH_RATE_RUNS="$${runs%;}" HEALTH_RATE_SEEDS="1 2" HEALTH_RATE_STARTS= \
		tests/health_rate_probe.sh build/bench-period/pool-rate-b3 designs/b3.json

# B1 SOURCE
# B1 is B0 with the loss rule's off value. Its RTL and bench are the frozen ones with the patches
# in eco/b1 applied to a copy, which is made again when a patch or a frozen file changes content.
# The bench runs of B1, pte-rect and C0 read the copy. Its synthesis and layout stages follow the
# content of the patched RTL and not the copy's date, so a change to the bench alone redoes none of
# them. The sum and the copy are made even under make -n (the lines that start with +), so that
# make -n sums the copy that a build would read.
SUM_b1_source = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) $(wildcard eco/b1/*.patch)

$(FLOW_STAMPS)/b1_source.sum: FORCE
	+@mkdir -p $(@D)
	+@sha256sum $(SUM_b1_source) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_SOURCE_DIR)/patched: $(FLOW_STAMPS)/b1_source.sum
	+rm -rf $(B1_SOURCE_DIR)
	+mkdir -p $(B1_SOURCE_DIR)
	+cp -r rtl tb $(B1_SOURCE_DIR)/
	+for patch in eco/b1/*.patch; do patch -d $(B1_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	+touch $@

.PHONY: b1-source
b1-source: $(B1_SOURCE_DIR)/patched

# B2 SOURCE
# B2 is B1 with the slot-bank hold for the lanes (design review R-16). Its copy takes B1's patches
# and then those in eco/b2, and is made again, by content, as B1's is.
SUM_b2_source = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) $(wildcard eco/b1/*.patch eco/b2/*.patch)

$(FLOW_STAMPS)/b2_source.sum: FORCE
	+@mkdir -p $(@D)
	+@sha256sum $(SUM_b2_source) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B2_SOURCE_DIR)/patched: $(FLOW_STAMPS)/b2_source.sum
	+rm -rf $(B2_SOURCE_DIR)
	+mkdir -p $(B2_SOURCE_DIR)
	+cp -r rtl tb $(B2_SOURCE_DIR)/
	+for patch in eco/b1/*.patch eco/b2/*.patch; do patch -d $(B2_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	+touch $@

.PHONY: b2-source
b2-source: $(B2_SOURCE_DIR)/patched

# B3 SOURCE
# B3 is B2 with the bank order that does not follow the path (design review R-18). Its copy takes
# B1's and B2's patches and then those in eco/b3, and is made again, by content, as B2's is.
SUM_b3_source = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) $(wildcard eco/b1/*.patch eco/b2/*.patch eco/b3/*.patch)

$(FLOW_STAMPS)/b3_source.sum: FORCE
	+@mkdir -p $(@D)
	+@sha256sum $(SUM_b3_source) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B3_SOURCE_DIR)/patched: $(FLOW_STAMPS)/b3_source.sum
	+rm -rf $(B3_SOURCE_DIR)
	+mkdir -p $(B3_SOURCE_DIR)
	+cp -r rtl tb $(B3_SOURCE_DIR)/
	+for patch in eco/b1/*.patch eco/b2/*.patch eco/b3/*.patch; do patch -d $(B3_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	+touch $@

.PHONY: b3-source
b3-source: $(B3_SOURCE_DIR)/patched
