# MURPHI MODELS
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 900
MODEL_DIR ?= build/model

# Every state has a clock edge, so an idle cycle is not a deadlock. Deadlock is checked by
# the liveness property of each model instead.
RUMUR_FLAGS = --deadlock-detection stuck --threads $(MODEL_THREADS)

MODEL_RUNS := slot_protocol filter_pipeline filter_pipeline_bank1 slot_banks bank_order

.PHONY: model model-mutants model-tools
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)

# SECOND FILTER CONFIGURATION
# Records 2 and 3 move to word 0 of bank 1, which tests that forwarding compares banks.
$(MODEL_DIR)/filter_pipeline_bank1.m: model/filter_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  OTHER_BANK: 0; /  OTHER_BANK: 1; /' $< > $@
	grep -q '^  OTHER_BANK: 1; ' $@

$(MODEL_DIR)/%.m: model/%.m
	@mkdir -p $(@D)
	cp $< $@

# The model checker comes from Debian's rumur package.
model-tools:
	command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# GENERATE, COMPILE AND RUN
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# An error, a cover never reached or a timeout fails the run.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_SECONDS) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@grep -A2 'State Space Explored' $@ | tail -n 1

# BROKEN VARIANTS
# Each variant breaks one rule and must fail with the named error. Its log keeps the
# counterexample trace. One thread keeps the search breadth first, so the trace is the
# shortest and the error found first is always the same.
MODEL_MUTANTS := short_window long_window pending_freed send_at_write \
  read_wins forward_by_address variation_from_image window_idle_only generator_first \
  path_tied skip_every_take single_skip lanes_always_first
MODEL_MUTANT_DIR = $(MODEL_DIR)/mutants

short_window_SOURCE = slot_protocol
short_window_SED = -e 's/^  REFUSAL_WINDOW: 3; /  REFUSAL_WINDOW: 1; /'
short_window_ERROR = free charges another use of the slot

long_window_SOURCE = slot_protocol
long_window_SED = -e 's/^  REFUSAL_WINDOW: 3; /  REFUSAL_WINDOW: 4; /'
long_window_ERROR = genuine return refused

pending_freed_SOURCE = slot_protocol
pending_freed_SED = -e 's/^  if slot_state\[read.slot\] = OUTSTANDING then$$/  if slot_state[read.slot] != FREE then/'
pending_freed_ERROR = free of a slot whose probe is already charged

send_at_write_SOURCE = slot_protocol
send_at_write_SED = -e 's/^    table\[entry_write.slot\] := entry_write.entry;$$/&\n    table[entry_write.slot].send := now;/'
send_at_write_ERROR = entry of a live probe differs from its descriptor

read_wins_SOURCE = filter_pipeline
read_wins_SED = -e 's/^         & !(head_read & bank_writing(head.target));$$/         \& true;/' \
  -e 's/^    bank_write := write.valid & bank_of(write.target) = port;$$/    bank_write := write.valid \& bank_of(write.target) = port \& !bank_event;/'
read_wins_ERROR = record differs from the sequence of its events

forward_by_address_SOURCE = filter_pipeline
forward_by_address_SED = -e 's/^  OTHER_BANK: 0; /  OTHER_BANK: 1; /' \
  -e 's/^  return bank_of(first) = bank_of(second) & address_of(first) = address_of(second);$$/  return address_of(first) = address_of(second);/'
forward_by_address_ERROR = record write lost an update or broke the order

variation_from_image_SOURCE = filter_pipeline
variation_from_image_SED = -e 's/^    if write.near then$$/    if false then/'
variation_from_image_ERROR = record write lost an update or broke the order

window_idle_only_SOURCE = filter_pipeline
window_idle_only_SED = -e 's/^  return health_room() & !(window_waiting() & same_bank(window.target, head.target))$$/  return health_room()/' \
  -e 's/^  window_start := window_waiting() & !bank_writing(window.target);$$/  window_start := window_waiting() \& !bank_writing(window.target) \& !(issued \& head_read \& same_bank(head.target, window.target));/'
window_idle_only_ERROR = record window read waits too long

generator_first_SOURCE = slot_banks
generator_first_SED = -e 's/^                     & !lane_hold\[bank\];$$/                     \& true;/'
generator_first_ERROR = lane read waits too long

path_tied_SOURCE = bank_order
path_tied_SED = -e 's/^  next_bank := (chosen + 1 + bank_step) % BANK_COUNT;$$/  next_bank := (chosen + 1) % BANK_COUNT;/'
path_tied_ERROR = class keeps its bank too long

skip_every_take_SOURCE = bank_order
skip_every_take_SED = -e 's/^  if position = GROUP_LAST then$$/  if true then/'
skip_every_take_ERROR = bank with a free slot passed over too long

single_skip_SOURCE = bank_order
single_skip_SED = -e 's/^    step := lfsr % 4;$$/    step := lfsr % 2;/'
single_skip_ERROR = class keeps its bank too long

lanes_always_first_SOURCE = bank_order
lanes_always_first_SED = -e 's/^  LANE_PASSES: 8; /  LANE_PASSES: 32;/'
lanes_always_first_ERROR = bank with a free slot passed over too long

define model_mutant
$(MODEL_MUTANT_DIR)/$(1).m: model/$$($(1)_SOURCE).m
	@mkdir -p $$(@D)
	sed $$($(1)_SED) $$< > $$@
	! cmp -s $$< $$@

$(MODEL_MUTANT_DIR)/$(1).log: $(MODEL_MUTANT_DIR)/$(1).m | model-tools
	$$(RUMUR) --deadlock-detection stuck --threads 1 --output $(MODEL_MUTANT_DIR)/$(1).c $$<
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $(MODEL_MUTANT_DIR)/$(1).verifier $(MODEL_MUTANT_DIR)/$(1).c -lpthread
	! timeout $$(MODEL_SECONDS) $(MODEL_MUTANT_DIR)/$(1).verifier > $$@.part 2>&1
	grep -q '$$($(1)_ERROR)' $$@.part
	mv $$@.part $$@
endef

$(foreach mutant,$(MODEL_MUTANTS),$(eval $(call model_mutant,$(mutant))))

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_MUTANT_DIR)/%.log)
