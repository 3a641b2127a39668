const
  LANE_COUNT: 1;
  NETWORK_SIZE: 2;          -- returns in flight outside the engine
  GENERATION_MAX: 3;        -- two-bit generation, 0 is never issued
  READ_TO_FREE: 3;          -- cycles from a slot-table read grant to its free request
  REFUSAL_WINDOW: 3;        -- cycles a slot stays refused after its entry write

type
  slot_t: scalarset(2);
  item_t: scalarset(NETWORK_SIZE);
  lane_t: 0..LANE_COUNT-1;
  source_t: 0..LANE_COUNT;  -- LANE_COUNT is the scanner
  generation_t: 0..GENERATION_MAX;
  parity_t: 0..1;           -- low bit of NIC time
  countdown_t: 0..READ_TO_FREE-1;
  window_t: 0..REFUSAL_WINDOW;
  place_t: 0..1;

  slot_state_t: enum { FREE, PENDING, WINDOW, OUTSTANDING };
  reader_t: enum { NO_READ, LANE_READ, SCANNER_READ };

  entry_t: record
    send: parity_t;
    generation: generation_t;
  end;

  probe_t: record           -- a descriptor, or a return that echoes one
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
  end;

  read_t: record            -- slot-table read on its way to the free request
    valid: boolean;
    slot: slot_t;
    countdown: countdown_t;
    match: boolean;         -- lanes: generation equals the return's
    entry: entry_t;
  end;

  owner_t: record           -- the probe that owns the slot now
    live: boolean;          -- sent and not yet charged
    generation: generation_t;
    send: parity_t;
  end;

var
  now: parity_t;

  -- FREE LIST AND SLOT TABLE
  slot_state: array[slot_t] of slot_state_t;
  window: array[slot_t] of window_t;
  table: array[slot_t] of entry_t;

  -- GENERATOR
  stage1: probe_t;          -- generation arrives two cycles after the read
  stage2: probe_t;
  output_queue: array[place_t] of probe_t;
  entry_write: write_t;     -- accepted in the last cycle, written at the end of this one

  -- LANES AND SCANNER
  network: array[item_t] of probe_t;
  lane_read: array[lane_t] of read_t;
  scanner_read: read_t;
  event_held: array[source_t] of boolean;

  -- CHECKS
  owner: array[slot_t] of owner_t;

function next_generation(generation: generation_t): generation_t;
begin
  if generation = GENERATION_MAX then
    return 1;
  else
    return generation + 1;
  end;
end;

-- A lane or the scanner starts a read only while its event queue has room for the outcome.
function can_read(source: source_t): boolean;
begin
  if source = LANE_COUNT then
    return !scanner_read.valid & !event_held[source];
  else
    return !lane_read[source].valid & !event_held[source];
  end;
end;

function queue_load(): 0..4;
var count: 0..4;
begin
  count := 0;
  if stage1.valid then count := count + 1; end;
  if stage2.valid then count := count + 1; end;
  for place: place_t do
    if output_queue[place].valid then count := count + 1; end;
  end;
  return count;
end;

procedure clear_probe(var probe: probe_t);
begin
  undefine probe;
  probe.valid := false;
end;

procedure clear_read(var read: read_t);
begin
  undefine read;
  read.valid := false;
end;

-- FREE LIST
-- One read a cycle on the bank and a fixed latency give one free request a cycle at most.
procedure settle(source: source_t; read: read_t; var requested: boolean);
begin
  assert "two free requests for one bank in one cycle" !requested;
  requested := true;

  if slot_state[read.slot] = OUTSTANDING then
    assert "free of a slot whose probe is already charged" owner[read.slot].live;
    assert "free charges another use of the slot"
      owner[read.slot].generation = read.entry.generation;
    assert "send time not taken at acceptance" owner[read.slot].send = read.entry.send;
    assert "event queue overrun" !event_held[source];
    slot_state[read.slot] := FREE;
    undefine owner[read.slot];
    owner[read.slot].live := false;
    event_held[source] := true;
    if source = LANE_COUNT then
      cover "loss charged" true;
    else
      cover "good return charged" true;
    end;
  elsif slot_state[read.slot] = WINDOW then
    cover "free refused in the window" true;
  elsif slot_state[read.slot] = PENDING then
    cover "free refused while pending" true;
  elsif slot_state[read.slot] = FREE then
    cover "free refused for a free slot" true;
  else
    error "free request in an unknown slot state";
  end;

  if source < LANE_COUNT & slot_state[read.slot] != FREE then
    assert "genuine return refused"
      !(owner[read.slot].live & owner[read.slot].generation = read.entry.generation);
  end;
end;

-- CLOCK EDGE
procedure clock(allocate: boolean; slot: slot_t; ready: boolean; reader: reader_t;
                source: source_t; arrival: probe_t);
var
  requested: boolean;
  placed: boolean;
  place: place_t;
  accepted: write_t;
begin
  requested := false;
  undefine accepted;
  accepted.valid := false;

  for lane: lane_t do
    if lane_read[lane].valid & scanner_read.valid & lane_read[lane].match
       & lane_read[lane].slot = scanner_read.slot then
      cover "return and timeout of one slot in flight together" true;
    end;
  end;

  -- free requests three cycles after the read
  for lane: lane_t do
    if lane_read[lane].valid & lane_read[lane].countdown = 0 then
      if lane_read[lane].match then
        settle(lane, lane_read[lane], requested);
      else
        cover "return stale by generation" true;
      end;
      clear_read(lane_read[lane]);
    end;
  end;
  if scanner_read.valid & scanner_read.countdown = 0 then
    settle(LANE_COUNT, scanner_read, requested);
    clear_read(scanner_read);
  end;
  for lane: lane_t do
    if lane_read[lane].valid then
      lane_read[lane].countdown := lane_read[lane].countdown - 1;
    end;
  end;
  if scanner_read.valid then
    scanner_read.countdown := scanner_read.countdown - 1;
  end;

  -- descriptor port
  -- A return still out when its slot and generation are issued again would pass the check,
  -- so it is dropped here. Two-bit generations make this three uses, where the design has 63.
  if ready & output_queue[0].valid then
    alias probe: output_queue[0] do
      for item: item_t do
        if network[item].valid & network[item].slot = probe.slot
           & network[item].generation = probe.generation then
          clear_probe(network[item]);
        end;
      end;

      assert "descriptor sent for a slot whose last probe is not charged"
        !owner[probe.slot].live;
      owner[probe.slot].live := true;
      owner[probe.slot].generation := probe.generation;
      owner[probe.slot].send := now;

      accepted.valid := true;
      accepted.slot := probe.slot;
      accepted.entry.send := now;
      accepted.entry.generation := probe.generation;

      placed := false;
      for item: item_t do
        if !placed & !network[item].valid then
          network[item] := probe;
          placed := true;
        end;
      end;
    end;
    output_queue[0] := output_queue[1];
    clear_probe(output_queue[1]);
  end;

  -- generator read pipeline
  if stage2.valid then
    if output_queue[0].valid then
      place := 1;
    else
      place := 0;
    end;
    assert "output queue overrun" !output_queue[place].valid;
    output_queue[place] := stage2;
  end;
  stage2 := stage1;
  clear_probe(stage1);

  -- slot bank, one access a cycle
  if entry_write.valid then
    table[entry_write.slot] := entry_write.entry;
  elsif allocate then
    if slot_state[slot] != FREE then
      error "allocation of a slot that is not free";
    end;
    slot_state[slot] := PENDING;
    stage1.valid := true;
    stage1.slot := slot;
    stage1.generation := next_generation(table[slot].generation);
    if table[slot].generation = GENERATION_MAX then
      cover "generation wraps" true;
    end;
  elsif reader = LANE_READ then
    alias read: lane_read[source] do
      read.valid := true;
      read.slot := arrival.slot;
      read.countdown := READ_TO_FREE - 1;
      read.match := table[arrival.slot].generation = arrival.generation;
      if read.match then
        read.entry := table[arrival.slot];
      end;
    end;
  elsif reader = SCANNER_READ then
    scanner_read.valid := true;
    scanner_read.slot := slot;
    scanner_read.countdown := READ_TO_FREE - 1;
    scanner_read.entry := table[slot];
  end;

  -- refusal window
  for other: slot_t do
    if slot_state[other] = WINDOW then
      window[other] := window[other] - 1;
      if window[other] = 0 then
        slot_state[other] := OUTSTANDING;
        undefine window[other];
      end;
    end;
  end;
  if entry_write.valid then
    if slot_state[entry_write.slot] != PENDING then
      error "entry write for a slot that is not pending";
    end;
    if REFUSAL_WINDOW = 0 then
      slot_state[entry_write.slot] := OUTSTANDING;
    else
      slot_state[entry_write.slot] := WINDOW;
      window[entry_write.slot] := REFUSAL_WINDOW;
    end;
  end;

  entry_write := accepted;
  now := 1 - now;
end;

-- INITIAL STATE
startstate
begin
  now := 0;
  for slot: slot_t do
    slot_state[slot] := FREE;
    undefine window[slot];
    table[slot].send := 0;
    table[slot].generation := 0;
    undefine owner[slot];
    owner[slot].live := false;
  end;
  clear_probe(stage1);
  clear_probe(stage2);
  for place: place_t do
    clear_probe(output_queue[place]);
  end;
  undefine entry_write;
  entry_write.valid := false;
  for item: item_t do
    clear_probe(network[item]);
  end;
  for lane: lane_t do
    clear_read(lane_read[lane]);
  end;
  clear_read(scanner_read);
  for source: source_t do
    event_held[source] := false;
  end;
end;

-- CYCLE
-- The generator takes a slot only while its output queue has room for every descriptor in
-- flight, and never in the cycle of an entry write, when the free list offers no slot. The
-- entry write, then the generator's read, take the bank first. In any other cycle a lane may
-- read the slot of any return still in the network, keeping a copy for a later duplicate, or
-- the scanner may read any slot and find it expired. That covers every arrival order, lane
-- queue delay, round-robin turn, timeout setting and point of the scanner's walk.
ruleset allocate: boolean; slot: slot_t; ready: boolean do
  rule "clock edge"
    (!allocate | (slot_state[slot] = FREE & !entry_write.valid & queue_load() < 2))
    & (!ready | output_queue[0].valid)
  ==>
  var nothing: probe_t;
  begin
    clear_probe(nothing);
    clock(allocate, slot, ready, NO_READ, 0, nothing);
  end;
end;

ruleset lane: lane_t; item: item_t; copy: boolean; ready: boolean do
  rule "clock edge, lane reads"
    !entry_write.valid & network[item].valid & can_read(lane)
    & (!ready | output_queue[0].valid)
  ==>
  var arrival: probe_t;
  begin
    arrival := network[item];
    if !copy then
      clear_probe(network[item]);
    end;
    clock(false, arrival.slot, ready, LANE_READ, lane, arrival);
  end;
end;

ruleset slot: slot_t; ready: boolean do
  rule "clock edge, scanner reads"
    !entry_write.valid & can_read(LANE_COUNT)
    & (!ready | output_queue[0].valid)
  ==>
  var nothing: probe_t;
  begin
    clear_probe(nothing);
    clock(false, slot, ready, SCANNER_READ, LANE_COUNT, nothing);
  end;
end;

-- NETWORK
ruleset item: item_t do
  rule "return lost"
    network[item].valid
  ==>
  begin
    clear_probe(network[item]);
  end;
end;

-- EVENT CROSSBAR
ruleset source: source_t do
  rule "event taken"
    event_held[source]
  ==>
  begin
    event_held[source] := false;
  end;
end;

-- PROPERTIES
function sent_unwritten(slot: slot_t): boolean;
begin
  return entry_write.valid & entry_write.slot = slot;
end;

invariant "free list and probe owner disagree"
  forall slot: slot_t do
    owner[slot].live
    = (slot_state[slot] = WINDOW | slot_state[slot] = OUTSTANDING | sent_unwritten(slot))
  end;

invariant "entry of a live probe differs from its descriptor"
  forall slot: slot_t do
    !owner[slot].live
    | sent_unwritten(slot)
    | (table[slot].generation = owner[slot].generation
       & table[slot].send = owner[slot].send)
  end;

liveness "every slot comes free"
  forall slot: slot_t do slot_state[slot] = FREE end
  & !stage1.valid & !stage2.valid & !output_queue[0].valid
  & forall lane: lane_t do !lane_read[lane].valid end
  & !scanner_read.valid
  & forall source: source_t do !event_held[source] end;
