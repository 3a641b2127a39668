const
  -- Two lanes keep the run within five minutes. A waiting lane then loses its bank to one
  -- other lane rather than three, and to the generator read and write that can follow it, so
  -- its longest wait here is 9 cycles. Four lanes without the full bank reach 15 cycles and
  -- no more, in a run of about 50 minutes.
  LANE_COUNT: 2;
  BANK_COUNT: 3;            -- bank 2 stands for both full banks
  FREE_BANKS: 2;            -- banks 0 and 1 have free slots
  CHOICES: 64;              -- (BANK_COUNT + 1) ^ (LANE_COUNT + 1)
  OUTSTANDING_MAX: 4;
  URGENT_WAIT: 15;
  LANE_WAIT_MAX: 15;
  SCANNER_WAIT_MAX: 20;
  GENERATOR_WAIT_MAX: 13;

type
  bank_t: 0..BANK_COUNT-1;
  free_bank_t: 0..FREE_BANKS-1;
  lane_t: 0..LANE_COUNT-1;
  reader_t: 0..LANE_COUNT;    -- lanes, then the scanner
  place_t: 0..OUTSTANDING_MAX-1;

  read_t: record
    valid: boolean;
    bank: bank_t;
  end;

  slot_access_t: record
    valid: boolean;
    bank: free_bank_t;
  end;

var
  -- FREE LIST
  -- The rotation pointer is kept as the free bank that it prefers, because next_bank values
  -- that prefer the same free bank choose alike.
  candidate: array[free_bank_t] of boolean;
  preferred: free_bank_t;

  -- SLOT TABLE
  last_lane: array[bank_t] of lane_t;
  lane_hold: array[free_bank_t] of boolean;  -- a full bank's hold offers nothing

  -- GENERATOR
  stage1: slot_access_t;
  stage2: slot_access_t;
  queue: array[place_t] of free_bank_t;    -- output register and queue, oldest first
  queue_count: 0..OUTSTANDING_MAX;
  entry_write: slot_access_t;              -- accepted in the last cycle

  -- READERS
  lane_read: array[lane_t] of read_t;
  scanner_read: read_t;
  choices: 1..CHOICES;                    -- requests open to the readers that are not waiting

  -- WAITS
  -- Only lane 0 counts its wait. The round robin turns with the lane numbers and the start
  -- states hold every turn, so lane 0 stands for every lane.
  lane_wait: 0..LANE_WAIT_MAX+1;
  scanner_wait: 0..SCANNER_WAIT_MAX+1;
  generator_wait: 0..GENERATOR_WAIT_MAX+1;

function outstanding(): 0..OUTSTANDING_MAX+2;
var count: 0..OUTSTANDING_MAX+2;
begin
  count := queue_count;
  if stage1.valid then count := count + 1; end;
  if stage2.valid then count := count + 1; end;
  return count;
end;

-- REQUESTS
-- A refused reader asks again for the same bank, because its read valid cannot fall while it
-- waits. Every other reader may ask for any bank or ask nothing. The clock edge's choice gives
-- one digit to each of these readers in turn, where BANK_COUNT is no request.
function reader_asks(reader: reader_t): boolean;
begin
  if reader = LANE_COUNT then
    return scanner_read.valid;
  else
    return lane_read[reader].valid;
  end;
end;

procedure count_choices();
begin
  choices := 1;
  for reader: reader_t do
    if !reader_asks(reader) then
      choices := choices * (BANK_COUNT + 1);
    end;
  end;
end;

-- CLOCK EDGE
procedure clock(choice: 0..CHOICES-1; ready: boolean);
var
  rest: 0..CHOICES-1;
  request: 0..BANK_COUNT;
  urgent: boolean;
  write_hit: array[bank_t] of boolean;
  scanner_hit: array[bank_t] of boolean;
  lane_hit: array[bank_t] of boolean;
  offer: array[bank_t] of boolean;
  issued: boolean;
  chosen: bank_t;
  generator_hit: array[bank_t] of boolean;
  scanner_first: array[bank_t] of boolean;
  lanes_open: array[bank_t] of boolean;
  next_lane: array[bank_t] of lane_t;
  lane_owner: array[lane_t] of boolean;
  scanner_owner: boolean;
  accesses: 0..LANE_COUNT+3;
  lane: lane_t;
begin
  -- new requests
  rest := choice;
  for reader: reader_t do
    if !reader_asks(reader) then
      request := rest % (BANK_COUNT + 1);
      rest := rest / (BANK_COUNT + 1);
      if request < BANK_COUNT then
        if reader = LANE_COUNT then
          scanner_read.valid := true;
          scanner_read.bank := request;
        else
          lane_read[reader].valid := true;
          lane_read[reader].bank := request;
        end;
      end;
    end;
  end;

  -- offer and issue
  urgent := scanner_read.valid & scanner_wait >= URGENT_WAIT;
  for bank: bank_t do
    write_hit[bank] := entry_write.valid & entry_write.bank = bank;
    scanner_hit[bank] := scanner_read.valid & scanner_read.bank = bank;
    lane_hit[bank] := false;
    for other: lane_t do
      if lane_read[other].valid & lane_read[other].bank = bank then
        lane_hit[bank] := true;
      end;
    end;
    offer[bank] := false;
    if bank < FREE_BANKS then
      offer[bank] := candidate[bank] & !write_hit[bank] & !(urgent & scanner_hit[bank])
                     & !lane_hold[bank];
    end;
  end;
  chosen := preferred;
  for step: 0..FREE_BANKS-1 do
    if offer[(preferred + FREE_BANKS - 1 - step) % FREE_BANKS] then
      chosen := (preferred + FREE_BANKS - 1 - step) % FREE_BANKS;
    end;
  end;
  issued := outstanding() < OUTSTANDING_MAX & offer[chosen];

  -- bank owners
  for bank: bank_t do
    generator_hit[bank] := issued & chosen = bank;
    scanner_first[bank] := urgent & scanner_hit[bank] & !write_hit[bank];
    lanes_open[bank] := !write_hit[bank] & !scanner_first[bank] & !generator_hit[bank];
    next_lane[bank] := last_lane[bank];
    for step: 1..LANE_COUNT do
      lane := (last_lane[bank] + LANE_COUNT + 1 - step) % LANE_COUNT;
      if lane_read[lane].valid & lane_read[lane].bank = bank then
        next_lane[bank] := lane;
      end;
    end;
  end;
  for other: lane_t do
    lane_owner[other] := lane_read[other].valid & lanes_open[lane_read[other].bank]
                         & next_lane[lane_read[other].bank] = other;
  end;
  scanner_owner := scanner_read.valid
                   & (scanner_first[scanner_read.bank]
                      | (lanes_open[scanner_read.bank] & !lane_hit[scanner_read.bank]));

  -- one access per bank
  for bank: bank_t do
    assert "generator read meets a write" !(write_hit[bank] & generator_hit[bank]);
    accesses := 0;
    if write_hit[bank] then accesses := accesses + 1; end;
    if generator_hit[bank] then accesses := accesses + 1; end;
    if scanner_owner & scanner_read.bank = bank then accesses := accesses + 1; end;
    for other: lane_t do
      if lane_owner[other] & lane_read[other].bank = bank then accesses := accesses + 1; end;
    end;
    assert "two accesses on one bank in one cycle" accesses <= 1;
  end;

  if issued & lane_hit[chosen] then
    cover "generator read ahead of a lane" true;
  end;
  if urgent & scanner_owner then
    cover "urgent scanner read" true;
  end;
  for other: lane_t do
    if lane_owner[other] & lane_read[other].bank < FREE_BANKS then
      if lane_hold[lane_read[other].bank] then
        cover "lane read on a held bank" true;
      end;
    end;
  end;

  -- round robin and hold
  -- few_free_banks is fixed at 1 for the two-bank state, so a lane that asks for a busy bank
  -- (written, or read by the urgent scanner) always holds it. A bank that the generator read
  -- refills in the next cycle, so its refused lanes need no hold.
  for bank: bank_t do
    if lane_hit[bank] & lanes_open[bank] then
      last_lane[bank] := next_lane[bank];
    end;
    if bank < FREE_BANKS then
      lane_hold[bank] := lane_hit[bank] & (write_hit[bank] | (urgent & scanner_hit[bank]));
    end;
  end;

  -- free list
  -- A taken bank refills its candidate in the next cycle and offers again in the one after.
  for bank: free_bank_t do
    if !candidate[bank] then
      candidate[bank] := true;
    elsif issued & chosen = bank then
      candidate[bank] := false;
    end;
  end;
  if issued then
    preferred := (chosen + 1) % FREE_BANKS;
  end;

  -- generator wait
  -- It counts the cycles in which fewer than four descriptors are outstanding and no bank is
  -- offered, the refill cycle included.
  if issued | outstanding() = OUTSTANDING_MAX then
    generator_wait := 0;
  elsif generator_wait <= GENERATOR_WAIT_MAX then
    generator_wait := generator_wait + 1;
  end;

  -- descriptor port and entry write
  undefine entry_write;
  entry_write.valid := false;
  if ready & queue_count > 0 then
    entry_write.valid := true;
    entry_write.bank := queue[0];
    for place: place_t do
      if place + 1 < queue_count then
        queue[place] := queue[place + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- read pipeline
  if stage2.valid then
    queue[queue_count] := stage2.bank;
    queue_count := queue_count + 1;
  end;
  stage2 := stage1;
  undefine stage1;
  stage1.valid := issued;
  if issued then
    stage1.bank := chosen;
  end;

  -- reader waits
  if lane_read[0].valid & !lane_owner[0] then
    if lane_wait <= LANE_WAIT_MAX then
      lane_wait := lane_wait + 1;
    end;
  else
    lane_wait := 0;
  end;
  for other: lane_t do
    if lane_owner[other] then
      undefine lane_read[other];
      lane_read[other].valid := false;
    end;
  end;
  if scanner_read.valid & !scanner_owner then
    if scanner_wait <= SCANNER_WAIT_MAX then
      scanner_wait := scanner_wait + 1;
    end;
  else
    scanner_wait := 0;
    undefine scanner_read;
    scanner_read.valid := false;
  end;
  count_choices();
end;

-- INITIAL STATE
ruleset turn: lane_t do
  startstate
  begin
    for bank: free_bank_t do
      candidate[bank] := true;
      lane_hold[bank] := false;
    end;
    preferred := 0;
    for bank: bank_t do
      last_lane[bank] := turn;
    end;
    undefine stage1;
    stage1.valid := false;
    undefine stage2;
    stage2.valid := false;
    undefine queue;
    queue_count := 0;
    undefine entry_write;
    entry_write.valid := false;
    for lane: lane_t do
      undefine lane_read[lane];
      lane_read[lane].valid := false;
    end;
    undefine scanner_read;
    scanner_read.valid := false;
    lane_wait := 0;
    scanner_wait := 0;
    generator_wait := 0;
    count_choices();
  end;
end;

-- CYCLE
-- The generator issues whenever a bank is offered and fewer than four descriptors are
-- outstanding, as with PACING.gap at 0 and no entropy write. The descriptor port takes the
-- oldest descriptor whenever ready is high.
ruleset choice: 0..CHOICES-1; ready: boolean do
  rule "clock edge"
    choice < choices & (!ready | queue_count > 0)
  ==>
  begin
    clock(choice, ready);
  end;
end;

-- PROPERTIES
invariant "lane read waits too long"
  lane_wait <= LANE_WAIT_MAX;

invariant "scanner read waits too long"
  scanner_wait <= SCANNER_WAIT_MAX;

invariant "generator waits too long"
  generator_wait <= GENERATOR_WAIT_MAX;
