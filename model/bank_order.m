const
  -- Four banks are the fewest at which the rotation, a step of up to three banks and a group of
  -- four descriptors all show. The generator keeps its real depth of four outstanding
  -- descriptors and one entry write, which are all the writes that can still fall on a bank
  -- after its take. One lane stands for all four, because a lane only makes holds, and any lane
  -- that asks for a busy bank makes the same one.
  BANK_COUNT: 4;
  GROUP_LAST: 3;
  INDEX_COUNT: 16;          -- values of path[3:0]
  OUTSTANDING_MAX: 4;
  GAP_MAX: 4;               -- stands for every pacing gap from 4 up
  PASS_LIMIT: 16;
  PASS_REACHED: 13;         -- longest run that the checker finds
  LANE_PASSES: 8;           -- descriptors after its take for which a bank is left to the lanes
  CLASS_LIMIT: 7;           -- groups, from the LFSR's longest runs
  INDEX_LIMIT: 5;           -- longest run that the checker finds

type
  bank_t: 0..BANK_COUNT-1;
  others_t: 0..7;           -- offers of banks 1 to 3, one bit each
  step_t: 0..BANK_COUNT-1;
  position_t: 0..GROUP_LAST;
  index_t: 0..INDEX_COUNT-1;
  lfsr_t: 1..127;
  gap_t: 0..GAP_MAX;
  place_t: 0..OUTSTANDING_MAX-1;

  part_t: enum { FAIRNESS, SPREAD };
  candidate_t: enum { READY, TAKEN, REFILL, FULL };
  watch_t: enum { NO_WATCH, CLASS_WATCH, INDEX_WATCH };

  take_t: record
    valid: boolean;
    watched: boolean;       -- fairness: a take of bank 0
    bank: bank_t;           -- spread
  end;

var
  part: part_t;

  -- POINTER
  next_bank: bank_t;
  position: position_t;     -- group count, also path[1:0] of the next descriptor
  lfsr: lfsr_t;

  -- BANK 0
  -- Bank 0 is modelled exactly and watched. The order is the same under every rotation of the
  -- bank numbers, and the start states hold every value of the pointer, so bank 0 stands for
  -- every bank.
  candidate: candidate_t;
  held: boolean;
  passed: 0..PASS_LIMIT+1;
  lane_passes: 0..LANE_PASSES;   -- descriptors to other banks since its last take

  -- GENERATOR
  stage1: take_t;
  stage2: take_t;
  queue: array[place_t] of take_t;    -- output register and queue, oldest first
  queue_count: 0..OUTSTANDING_MAX;
  entry_write: take_t;                -- accepted in the last cycle
  gap: gap_t;
  gap_count: gap_t;

  -- SPREAD
  watch: watch_t;
  watch_class: position_t;
  watch_wait: index_t;                -- takes to the next descriptor of the watched index
  watch_run: 0..CLASS_LIMIT+1;

function outstanding(): 0..OUTSTANDING_MAX+2;
var count: 0..OUTSTANDING_MAX+2;
begin
  count := queue_count;
  if stage1.valid then count := count + 1; end;
  if stage2.valid then count := count + 1; end;
  return count;
end;

function lfsr_next(value: lfsr_t): lfsr_t;
begin
  return value / 2 + 64 * ((value + value / 2) % 2);
end;

function other_offer(others: others_t; bank: bank_t): boolean;
var rest: others_t;
begin
  rest := others;
  for step: 1..BANK_COUNT-1 do
    if step < bank then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

procedure clear_take(var take: take_t);
begin
  undefine take;
  take.valid := false;
end;

function first_offered(offer: array[bank_t] of boolean): bank_t;
var chosen: bank_t;
begin
  chosen := next_bank;
  for step: 0..BANK_COUNT-1 do
    if offer[(next_bank + BANK_COUNT - 1 - step) % BANK_COUNT] then
      chosen := (next_bank + BANK_COUNT - 1 - step) % BANK_COUNT;
    end;
  end;
  return chosen;
end;

-- POINTER STEP
procedure advance(chosen: bank_t; step: step_t);
var bank_step: step_t;
begin
  bank_step := 0;
  if position = GROUP_LAST then
    bank_step := step;
  end;
  next_bank := (chosen + 1 + bank_step) % BANK_COUNT;
  if part = SPREAD & position = GROUP_LAST then
    lfsr := lfsr_next(lfsr);
  end;
  position := (position + 1) % (GROUP_LAST + 1);
end;

-- DESCRIPTOR PORT AND READ PIPELINE
procedure pipeline(ready: boolean; take: boolean; chosen: bank_t);
begin
  clear_take(entry_write);
  if ready & queue_count > 0 then
    entry_write := queue[0];
    for place: place_t do
      if place + 1 < queue_count then
        queue[place] := queue[place + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if stage2.valid then
    queue[queue_count] := stage2;
    queue_count := queue_count + 1;
  end;
  stage2 := stage1;
  clear_take(stage1);
  if take then
    stage1.valid := true;
    if part = FAIRNESS then
      stage1.watched := chosen = 0;
    else
      stage1.bank := chosen;
    end;
  end;
end;

-- FAIRNESS CYCLE
-- Banks 1 to 3 are offered or not as the checker likes in every cycle. That covers their
-- writes, holds, urgent reads, refills and full states and only adds behaviour, so a bound
-- found here holds in the design. The step at a group's end is free too, which covers every
-- LFSR value and the settle count. Bank 0 is busy in the cycles of its own entry writes, which
-- leave the generator in take order, and in any cycle in which the urgent scanner reads it.
--
-- An urgent read of bank 0 restarts the count. The scanner can come back to one bank every 19
-- cycles, and if the generator stalls in between and takes three descriptors a turn, the read
-- meets the pointer at bank 0 on every turn, so no bound holds across urgent reads.
--
-- A lane may ask for any bank in any cycle. Bank 0 is left to the lanes while one asks for it
-- and it has been passed over fewer than LANE_PASSES times since its last take, counting each
-- descriptor taken from another bank and each cycle in which it was offered, left to the lanes
-- and nothing was taken. Lanes asking for banks 1 to 3 only narrow the choice among them, which
-- the free offers of those banks already cover. Until the banks have settled, the design offers
-- no bank left to the lanes, and the generator waits when no other bank is offered; such a
-- cycle without a take is already the checker's choice here. The design leaves banks only to
-- lanes with four or more returns waiting; the checker may take any lane to ask, which only adds
-- behaviour.
procedure fairness_clock(issue: boolean; ready: boolean; others: others_t; step: step_t;
                         urgent: boolean; asked: boolean);
var
  busy: boolean;
  offer: array[bank_t] of boolean;
  offer_clear: array[bank_t] of boolean;
  any_offer: boolean;
  any_clear: boolean;
  chosen: bank_t;
  take: boolean;
begin
  -- offer and choice
  busy := urgent | (entry_write.valid & entry_write.watched);
  any_offer := false;
  any_clear := false;
  for bank: bank_t do
    if bank = 0 then
      offer[bank] := candidate = READY & !busy & !held;
      offer_clear[bank] := offer[bank] & !(asked & lane_passes < LANE_PASSES);
    else
      offer[bank] := other_offer(others, bank);
      offer_clear[bank] := offer[bank];
    end;
    if offer[bank] then
      any_offer := true;
    end;
    if offer_clear[bank] then
      any_clear := true;
    end;
  end;
  if any_clear then
    chosen := first_offered(offer_clear);
    if offer[0] & !offer_clear[0] & chosen != 0 then
      cover "bank 0 left to a lane" true;
    end;
  else
    chosen := first_offered(offer);
  end;
  take := issue & any_offer & outstanding() < OUTSTANDING_MAX;

  if take then
    assert "take of a bank not offered" offer[chosen];
    assert "bank taken in two successive cycles"
      !(chosen = 0 & stage1.valid & stage1.watched);
  end;

  -- count of descriptors passing bank 0
  if take then
    if chosen = 0 then
      lane_passes := 0;
    elsif lane_passes < LANE_PASSES then
      lane_passes := lane_passes + 1;
    end;
    if chosen = 0 | candidate = FULL then
      passed := 0;
    elsif passed <= PASS_LIMIT then
      passed := passed + 1;
    end;
    if position = GROUP_LAST & chosen + 1 + step > BANK_COUNT & candidate = READY then
      cover "step passes a ready bank 0" true;
    end;
  end;
  if !take & offer[0] & !offer_clear[0] then
    lane_passes := lane_passes + 1;
    cover "bank 0 left to a lane in a cycle without a take" true;
  end;
  if take & passed = PASS_REACHED then
    cover "bank 0 passed over for the longest run" true;
  end;
  if take & held & candidate = READY & !busy then
    cover "hold keeps a ready bank 0 from the generator" true;
  end;
  if urgent then
    if candidate = READY & passed > 0 then
      cover "urgent read of a waiting bank 0" true;
    end;
    passed := 0;
  end;

  if take then
    advance(chosen, step);
  end;

  -- bank 0 candidate and hold
  -- A take empties the candidate for one cycle, and the hold follows a busy cycle. The rules
  -- below then empty the bank or fill it, and drop the hold when no lane asked.
  if candidate = READY then
    if take & chosen = 0 then
      candidate := TAKEN;
    end;
  elsif candidate != FULL then
    candidate := READY;
  end;
  held := busy;

  pipeline(ready, take, chosen);
end;

-- SPREAD CYCLE
-- The group count and the path walk start at the same reset and both step once a take, so the
-- group count at a take is path[1:0] of its descriptor, and four takes further on is the next
-- descriptor of that class. Here every bank shows free slots, so the settle count is zero and
-- the step is the LFSR's two low bits. Between watched runs the checker may stall the generator
-- or pass over banks, as urgent reads and holds would, which sets the pointer, the LFSR and the
-- pipeline to any phase. A run is watched under a fixed pacing gap and descriptor_ready high,
-- with only the generator's own writes and refills keeping a bank from it. With stalls chosen
-- freely, up to three busy skips in a group undo any step, so no bound holds.
--
-- A class keeps its bank through a group only on a step of 0 with no busy skip, or of 3 when
-- the write of the take before lands on the bank that the pointer names (a pacing gap of 3).
-- The step's bits are 00 at most five times in a row and 11 at most six, after the LFSR's
-- longest runs of six zeros and seven ones, which gives seven groups. With no gap the write of
-- the group's first take turns every step into one bank or two, and a class moves every group.
-- From a gap of 4 up the write falls between takes, so GAP_MAX stands for all those gaps.
procedure spread_clock(extra: step_t; stall: boolean; start: watch_t);
var
  offer: array[bank_t] of boolean;
  any_offer: boolean;
  chosen: bank_t;
  take: boolean;
  step: step_t;
begin
  -- offer and choice
  any_offer := false;
  for bank: bank_t do
    offer[bank] := !(stage1.valid & stage1.bank = bank)
                   & !(entry_write.valid & entry_write.bank = bank)
                   & (bank + BANK_COUNT - next_bank) % BANK_COUNT >= extra;
    if offer[bank] then
      any_offer := true;
    end;
  end;
  chosen := first_offered(offer);
  take := !stall & gap_count = 0 & any_offer & outstanding() < OUTSTANDING_MAX;

  if take then
    assert "take of a bank not offered" offer[chosen];
    assert "bank taken in two successive cycles"
      !(stage1.valid & stage1.bank = chosen);
  end;

  -- watched runs
  if take & watch != NO_WATCH then
    if watch = INDEX_WATCH then
      watch_wait := (watch_wait + INDEX_COUNT - 1) % INDEX_COUNT;
    end;
    if (watch = CLASS_WATCH & watch_class = position)
       | (watch = INDEX_WATCH & watch_wait = 0) then
      if chosen = 0 then
        watch_run := watch_run + 1;
        if watch = CLASS_WATCH & watch_run = CLASS_LIMIT then
          cover "class keeps its bank for the longest run" true;
        end;
        if watch = INDEX_WATCH & watch_run = INDEX_LIMIT then
          cover "index keeps its bank for the longest run" true;
        end;
      else
        watch := NO_WATCH;
        undefine watch_class;
        undefine watch_wait;
        watch_run := 0;
      end;
    end;
  end;
  if take & watch = NO_WATCH & start != NO_WATCH & chosen = 0 then
    watch := start;
    watch_run := 1;
    if start = CLASS_WATCH then
      watch_class := position;
    else
      watch_wait := 0;
    end;
  end;

  -- pointer and pacing
  if take then
    step := lfsr % 4;
    advance(chosen, step);
    gap_count := gap;
  elsif gap_count > 0 then
    gap_count := gap_count - 1;
  end;

  pipeline(true, take, chosen);
end;

-- INITIAL STATE
ruleset start_part: part_t; start_bank: bank_t; start_gap: gap_t do
  startstate
  begin
    part := start_part;
    next_bank := start_bank;
    position := 0;
    lfsr := 1;
    candidate := READY;
    held := false;
    passed := 0;
    lane_passes := 0;
    clear_take(stage1);
    clear_take(stage2);
    undefine queue;
    queue_count := 0;
    clear_take(entry_write);
    gap := start_gap;
    gap_count := 0;
    watch := NO_WATCH;
    undefine watch_class;
    undefine watch_wait;
    watch_run := 0;
    if part = FAIRNESS then
      undefine lfsr;
      undefine gap;
      undefine gap_count;
    else
      undefine candidate;
      undefine held;
      undefine passed;
      undefine lane_passes;
    end;
  end;
end;

-- FAIRNESS CYCLES
-- The generator takes a slot or not in any cycle, as pacing, the entropy window and
-- probe_enable allow, and the descriptor port takes the oldest descriptor whenever ready is
-- high. Its entry is written in the next cycle.
ruleset issue: boolean; ready: boolean; others: others_t; step: step_t; urgent: boolean;
        asked: boolean do
  rule "fairness clock edge"
    part = FAIRNESS & (!ready | queue_count > 0)
  ==>
  begin
    fairness_clock(issue, ready, others, step, urgent, asked);
  end;
end;

-- BANK 0 BETWEEN EDGES
-- The last free slot leaves the bank empty after its take, until a free is seen, which refills
-- it a cycle later. Holds are made only while at most two banks show free slots and 16 cycles
-- after, which the checker may take to be always, so a hold stays unless no lane asked.
rule "last free slot taken"
  part = FAIRNESS & candidate = TAKEN
==>
begin
  candidate := FULL;
end;

rule "free slot seen"
  part = FAIRNESS & candidate = FULL
==>
begin
  candidate := REFILL;
end;

rule "no lane asked"
  part = FAIRNESS & held
==>
begin
  held := false;
end;

-- SPREAD CYCLES
ruleset extra: step_t; stall: boolean; start: watch_t do
  rule "spread clock edge"
    part = SPREAD
    & (start = NO_WATCH | watch = NO_WATCH)
    & ((extra = 0 & !stall) | watch = NO_WATCH)
  ==>
  begin
    spread_clock(extra, stall, start);
  end;
end;

-- PROPERTIES
invariant "bank with a free slot passed over too long"
  part = SPREAD | passed <= PASS_LIMIT;

invariant "class keeps its bank too long"
  watch != CLASS_WATCH | watch_run <= CLASS_LIMIT;

invariant "index keeps its bank too long"
  watch != INDEX_WATCH | watch_run <= INDEX_LIMIT;
