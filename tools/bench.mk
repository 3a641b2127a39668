# The bench on poppy beside sign-off: at any period, from several starts, and on a faulty copy of the RTL.

BENCH_TOOLS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BENCH_PROJECT := $(patsubst %/,%,$(dir $(BENCH_TOOLS)))
BENCH_DESIGN ?= design.json
PERIOD_NS ?= 0.980
STARTS ?= 1 2 3
BENCH_TAG ?= $(basename $(notdir $(BENCH_DESIGN)))
BENCH_PERIOD_OUT = $(BENCH_PROJECT)/build/bench-period/$(BENCH_TAG)-$(PERIOD_NS)

.PHONY: bench-period rtt-saturates-fault lane-hold-fault bank-order-fault health-rate-fault lane-rate-fault \
	pool-rate-fault

# BENCH AT ANY PERIOD
# Every run of BENCH_DESIGN's bench at PERIOD_NS from each of STARTS. It fails if any run does not
# end with BENCH PASS. BENCH_RTL_DIR or BENCH_TB_DIR take the RTL or the bench from another folder,
# and BENCH_RUNS picks runs whose plusargs match it.
bench-period:
	cd $(BENCH_PROJECT) && BENCH_DESIGN=$(BENCH_DESIGN) PERIOD_NS=$(PERIOD_NS) STARTS="$(STARTS)" \
		$(BENCH_TOOLS)/bench_period.sh $(BENCH_PERIOD_OUT)

# SMOOTHED RTT CEILING
# A copy of the RTL whose round trip saturates at 14'h3ffe, one unit below the ceiling. The
# backpressure run at C0's period must fail on it, and with the rtt_saturates message.
RTT_FAULT = $(BENCH_PROJECT)/build/bench-period/rtt-saturates-fault

rtt-saturates-fault:
	rm -rf $(RTT_FAULT)
	mkdir -p $(RTT_FAULT)
	cp -r $(BENCH_PROJECT)/rtl $(RTT_FAULT)/
	patch -d $(RTT_FAULT) -p1 --no-backup-if-mismatch < $(BENCH_PROJECT)/tests/cases/rtt_ceiling_3ffe.patch
	! cmp -s $(BENCH_PROJECT)/rtl/match_lane.sv $(RTT_FAULT)/rtl/match_lane.sv
	! ( cd $(BENCH_PROJECT) && BENCH_DESIGN=design.json BENCH_RTL_DIR=$(RTT_FAULT)/rtl PERIOD_NS=0.869 STARTS=0 \
		BENCH_RUNS=test=backpressure $(BENCH_TOOLS)/bench_period.sh $(RTT_FAULT)/run )
	grep -q '^FAIL start 0 test=backpressure ' $(RTT_FAULT)/run/summary.txt
	grep -m 2 'BENCH FAIL.*rtt_saturates' $(RTT_FAULT)/run/start0/test=backpressure.log

# LANE HOLD
# B2's bench on B1's RTL, which holds no slot bank for the lanes (design review R-16). same_bank at
# B2's period must fail on it, and with the returns of live paths that the lanes dropped while two
# slot banks were full.
LANE_HOLD_FAULT = $(BENCH_PROJECT)/build/bench-period/lane-hold-fault

lane-hold-fault:
	$(MAKE) -C $(BENCH_PROJECT) --no-print-directory b1-source b2-source
	rm -rf $(LANE_HOLD_FAULT)
	! ( cd $(BENCH_PROJECT) && BENCH_DESIGN=designs/b2.json BENCH_RTL_DIR=build/b1/source/rtl PERIOD_NS=0.943 STARTS=0 \
		BENCH_RUNS=test=same_bank $(BENCH_TOOLS)/bench_period.sh $(LANE_HOLD_FAULT) )
	grep -q '^FAIL start 0 test=same_bank ' $(LANE_HOLD_FAULT)/summary.txt
	grep -m 1 -o 'BENCH FAIL.*lane_wait_bound: [0-9]* returns of live paths dropped.*' $(LANE_HOLD_FAULT)/start0/test=same_bank.log

# BANK ORDER
# B3's bench on B2's RTL, whose bank order follows the path (design review R-18). same_bank, whose
# last step is the plane failure, must fail on it at B3's period, with the returns of live paths
# that the lanes dropped while one slot bank was full.
BANK_ORDER_FAULT = $(BENCH_PROJECT)/build/bench-period/bank-order-fault

bank-order-fault:
	$(MAKE) -C $(BENCH_PROJECT) --no-print-directory b2-source b3-source
	rm -rf $(BANK_ORDER_FAULT)
	! ( cd $(BENCH_PROJECT) && BENCH_DESIGN=designs/b3.json BENCH_RTL_DIR=build/b2/source/rtl PERIOD_NS=0.943 STARTS=0 \
		BENCH_RUNS=test=same_bank $(BENCH_TOOLS)/bench_period.sh $(BANK_ORDER_FAULT) )
	grep -q '^FAIL start 0 test=same_bank ' $(BANK_ORDER_FAULT)/summary.txt
	grep -m 1 -o 'BENCH FAIL.*plane_failure: [0-9]* returns of live paths dropped.*' $(BANK_ORDER_FAULT)/start0/test=same_bank.log

# HEALTH RATE AND FILTER SHIFT
# B3's bench on B2's RTL, whose health unit takes a cycle for every request and whose filter shifts the
# two terms of srtt in two cycles. health_rate must fail on it with returns of live paths dropped, and
# filter_shift_race with a record that has neither shift.
HEALTH_RATE_FAULT = $(BENCH_PROJECT)/build/bench-period/health-rate-fault

health-rate-fault:
	$(MAKE) -C $(BENCH_PROJECT) --no-print-directory b2-source b3-source
	rm -rf $(HEALTH_RATE_FAULT)
	! ( cd $(BENCH_PROJECT) && BENCH_DESIGN=designs/b3.json BENCH_RTL_DIR=build/b2/source/rtl PERIOD_NS=0.943 STARTS=0 \
		BENCH_RUNS='test=(health_rate|filter_shift_race)$$' $(BENCH_TOOLS)/bench_period.sh $(HEALTH_RATE_FAULT) )
	grep -q '^FAIL start 0 test=health_rate ' $(HEALTH_RATE_FAULT)/summary.txt
	grep -q '^FAIL start 0 test=filter_shift_race ' $(HEALTH_RATE_FAULT)/summary.txt
	grep -m 1 -o 'BENCH FAIL.*health_rate: [0-9]* returns of live paths dropped.*' $(HEALTH_RATE_FAULT)/start0/test=health_rate.log
	grep -m 1 -o 'BENCH FAIL.*filter_shift_race.*' $(HEALTH_RATE_FAULT)/start0/test=filter_shift_race.log

# LANE READS AT ONE RETURN A CYCLE
# B3's bench on a copy of B3's RTL whose free list never leaves a bank to the lanes, as in release 1.7.
# Both lane_rate runs must fail on it, each with returns of live paths dropped.
LANE_RATE_FAULT = $(BENCH_PROJECT)/build/bench-period/lane-rate-fault

lane-rate-fault:
	$(MAKE) -C $(BENCH_PROJECT) --no-print-directory b3-source
	rm -rf $(LANE_RATE_FAULT)
	mkdir -p $(LANE_RATE_FAULT)
	cp -r $(BENCH_PROJECT)/build/b3/source/rtl $(LANE_RATE_FAULT)/
	sed -i 's/^\(      lane_first\[bank\] = \).*;$$/\11'"'"'b0;/' $(LANE_RATE_FAULT)/rtl/slot_free_list.sv
	grep -q "^      lane_first\[bank\] = 1'b0;$$" $(LANE_RATE_FAULT)/rtl/slot_free_list.sv
	! ( cd $(BENCH_PROJECT) && BENCH_DESIGN=designs/b3.json BENCH_RTL_DIR=$(LANE_RATE_FAULT)/rtl PERIOD_NS=0.943 STARTS=0 \
		BENCH_RUNS='then=lane_rate' $(BENCH_TOOLS)/bench_period.sh $(LANE_RATE_FAULT)/run )
	test $$(grep -c '^FAIL start 0 .*then=lane_rate' $(LANE_RATE_FAULT)/run/summary.txt) -eq 2
	for log in $(LANE_RATE_FAULT)/run/start0/*then=lane_rate*.log; do \
		grep -m 1 -o 'BENCH FAIL.*lane_rate: health_rate: [0-9]* returns of live paths dropped.*' "$$log" || exit 1; \
	done

# LANE READS WITH ROUND TRIPS NEAR THE POOL'S SIZE
# B3's bench on a copy of B3's RTL whose free list leaves banks to the lanes only once the banks
# have settled and holds banks only while at most two show free slots, as in release 1.8.
# Both pool_rate runs must fail on it, each with returns of live paths dropped.
POOL_RATE_FAULT = $(BENCH_PROJECT)/build/bench-period/pool-rate-fault

pool-rate-fault:
	$(MAKE) -C $(BENCH_PROJECT) --no-print-directory b3-source
	rm -rf $(POOL_RATE_FAULT)
	mkdir -p $(POOL_RATE_FAULT)
	cp -r $(BENCH_PROJECT)/build/b3/source/rtl $(POOL_RATE_FAULT)/
	sed -i -e 's/^\(      lane_first\[bank\] = lane_asks\[bank\] & ~pass_count\[bank\]\[3\]\);$$/\1 \& settled;/' \
		-e 's/^  assign hold_enable = ~settled;$$/  assign hold_enable = $$countones(bank_free) <= 2;/' \
		$(POOL_RATE_FAULT)/rtl/slot_free_list.sv
	grep -q '^      lane_first\[bank\] = lane_asks\[bank\] & ~pass_count\[bank\]\[3\] & settled;$$' \
		$(POOL_RATE_FAULT)/rtl/slot_free_list.sv
	grep -q '^  assign hold_enable = $$countones(bank_free) <= 2;$$' $(POOL_RATE_FAULT)/rtl/slot_free_list.sv
	! ( cd $(BENCH_PROJECT) && BENCH_DESIGN=designs/b3.json BENCH_RTL_DIR=$(POOL_RATE_FAULT)/rtl PERIOD_NS=0.943 STARTS=0 \
		BENCH_RUNS='then=pool_rate' $(BENCH_TOOLS)/bench_period.sh $(POOL_RATE_FAULT)/run )
	test $$(grep -c '^FAIL start 0 .*then=pool_rate' $(POOL_RATE_FAULT)/run/summary.txt) -eq 2
	for log in $(POOL_RATE_FAULT)/run/start0/*then=pool_rate*.log; do \
		grep -m 1 -o 'BENCH FAIL.*pool_rate: health_rate: [0-9]* returns of live paths dropped.*' "$$log" || exit 1; \
	done
