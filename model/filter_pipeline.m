const
  VALUE_RANGE: 2;           -- both fields of the abstract record, modulo
  HEALTH_PLACES: 2;         -- health request queue places, credited to the filter
  OTHER_BANK: 0;            -- bank of records 2 and 3: word 1 of bank 0, or word 0 of bank 1

type
  record_t: 0..3;           -- 0 and 1 share a word, 2 and 3 share another
  word_t: 0..1;             -- the two words that hold records, by record / 2
  bank_t: 0..1;
  half_t: 0..1;
  value_t: 0..VALUE_RANGE-1;
  credit_t: 0..HEALTH_PLACES;

  -- The first field stands for the smoothed RTT, loss estimate and streak, updated in the
  -- update stage. The second stands for the RTT variation, updated in the write stage from
  -- the first field's old value.
  path_record_t: record
    rtt: value_t;
    variation: value_t;
  end;

  word_image_t: array[half_t] of path_record_t;

  event_t: record
    valid: boolean;
    target: record_t;
    loss: boolean;
  end;

  update_stage_t: record
    valid: boolean;
    target: record_t;
    loss: boolean;
    near: boolean;          -- word of the event one ahead
    far: boolean;           -- word of the event two ahead
  end;

  write_stage_t: record
    valid: boolean;
    target: record_t;
    loss: boolean;
    near: boolean;
    image: word_image_t;    -- new first field, old variation
    difference: value_t;
  end;

  window_t: record
    valid: boolean;
    done: boolean;
    target: record_t;
    wait: 0..3;
  end;

var
  -- RECORD BANK
  stored: array[word_t] of word_image_t;
  bank_output: array[bank_t] of word_image_t;

  -- PIPELINE
  head: event_t;            -- crossbar queue head, held until taken
  update: update_stage_t;
  write: write_stage_t;
  written_word: word_image_t;

  -- RECORD WINDOW
  window: window_t;

  -- HEALTH CREDITS
  credits: credit_t;
  credit_returned: boolean;
  request_in_flight: boolean;
  queue_count: credit_t;
  credit_in_flight: boolean;

  -- CHECKS
  expected: array[record_t] of path_record_t;

function word_of(target: record_t): word_t;
begin
  return target / 2;
end;

function half_of(target: record_t): half_t;
begin
  return target % 2;
end;

function bank_of(target: record_t): bank_t;
begin
  if word_of(target) = 0 then
    return 0;
  else
    return OTHER_BANK;
  end;
end;

function address_of(target: record_t): 0..1;
begin
  if word_of(target) = 0 | OTHER_BANK = 1 then
    return 0;
  else
    return 1;
  end;
end;

-- Forwarding compares bank and address, as the filter does with path bits.
function same_word(first: record_t; second: record_t): boolean;
begin
  return bank_of(first) = bank_of(second) & address_of(first) = address_of(second);
end;

function same_bank(first: record_t; second: record_t): boolean;
begin
  return bank_of(first) = bank_of(second);
end;

-- Each event steps the first field. A good event also adds the old first field into the
-- variation, as the RTT difference does, so order and lost updates both show.
function apply(value: path_record_t; loss: boolean): path_record_t;
var result: path_record_t;
begin
  result.rtt := (value.rtt + 1) % VALUE_RANGE;
  if loss then
    result.variation := value.variation;
  else
    result.variation := (value.variation + value.rtt + 1) % VALUE_RANGE;
  end;
  return result;
end;

function in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if update.valid then count := count + 1; end;
  if write.valid then count := count + 1; end;
  return count;
end;

function health_room(): boolean;
var returned: 0..1;
begin
  if credit_returned then returned := 1; else returned := 0; end;
  return credits + returned > in_flight();
end;

function head_near(): boolean;
begin
  return update.valid & same_word(update.target, head.target);
end;

function head_far(): boolean;
begin
  return write.valid & same_word(write.target, head.target);
end;

function window_waiting(): boolean;
begin
  return window.valid & !window.done;
end;

function bank_writing(target: record_t): boolean;
begin
  return write.valid & same_bank(write.target, target);
end;

function issue(): boolean;
var head_read: boolean;
begin
  if !head.valid then
    return false;
  end;
  head_read := !(head_near() | head_far());
  return health_room() & !(window_waiting() & same_bank(window.target, head.target))
         & !(head_read & bank_writing(head.target));
end;

-- CLOCK EDGE
procedure clock(next_event: event_t; next_window: 0..4; health_pop: boolean;
                health_request: boolean);
var
  issued: boolean;
  head_read: boolean;
  window_start: boolean;
  bank_write: boolean;
  current_word: word_image_t;
  current_record: path_record_t;
  updated: path_record_t;
  base_word: word_image_t;
  word_new: word_image_t;
  old_rtt: value_t;
  variation_old: value_t;
  new_update: update_stage_t;
  new_write: write_stage_t;
  new_bank_output: array[bank_t] of word_image_t;
  bank_window: boolean;
  bank_event: boolean;
  new_written_word: word_image_t;
  returned: 0..1;
begin
  -- read stage
  issued := issue();
  head_read := head.valid & !(head_near() | head_far());
  window_start := window_waiting() & !bank_writing(window.target);

  undefine new_update;
  new_update.valid := false;
  if issued then
    new_update.valid := true;
    new_update.target := head.target;
    new_update.loss := head.loss;
    new_update.near := head_near();
    new_update.far := head_far() & !head_near();
    expected[head.target] := apply(expected[head.target], head.loss);
  end;

  -- update stage
  undefine new_write;
  new_write.valid := false;
  if update.valid then
    if update.near then
      current_word := write.image;
      cover "update forwarded from the event one ahead" true;
      if write.target != update.target then
        cover "two records of one word back to back" true;
      end;
    elsif update.far then
      current_word := written_word;
      cover "update forwarded from the word just written" true;
    else
      current_word := bank_output[bank_of(update.target)];
    end;
    current_record := current_word[half_of(update.target)];
    old_rtt := current_record.rtt;
    new_write.valid := true;
    new_write.target := update.target;
    new_write.loss := update.loss;
    new_write.near := update.near;
    new_write.image := current_word;
    updated := apply(current_record, update.loss);
    new_write.image[half_of(update.target)].rtt := updated.rtt;
    new_write.difference := old_rtt;
  end;

  -- write stage
  undefine new_written_word;
  if write.valid then
    if write.near then
      base_word := written_word;
    else
      base_word := write.image;
    end;
    variation_old := base_word[half_of(write.target)].variation;
    word_new := base_word;
    word_new[half_of(write.target)].rtt := write.image[half_of(write.target)].rtt;
    if write.loss then
      word_new[half_of(write.target)].variation := variation_old;
    else
      word_new[half_of(write.target)].variation :=
        (variation_old + write.difference + 1) % VALUE_RANGE;
    end;

    assert "record write lost an update or broke the order"
      word_new[half_of(write.target)]
      = apply(stored[word_of(write.target)][half_of(write.target)], write.loss);
    assert "record write changed the other half of its word"
      word_new[1 - half_of(write.target)] = stored[word_of(write.target)][1 - half_of(write.target)];

    new_written_word := word_new;
  end;

  -- bank ports: write, then window read, then event read
  undefine new_bank_output;
  for port: bank_t do
    bank_event := issued & head_read & bank_of(head.target) = port;
    bank_window := window_start & bank_of(window.target) = port;
    bank_write := write.valid & bank_of(write.target) = port;
    if bank_write then
      assert "second access to a bank in its write cycle" !bank_window & !bank_event;
      stored[word_of(write.target)] := word_new;
    elsif bank_window then
      assert "record window read beside an event read" !bank_event;
      new_bank_output[port] := stored[word_of(window.target)];
    elsif bank_event then
      new_bank_output[port] := stored[word_of(head.target)];
    end;
  end;
  if issued & !head_read & bank_writing(head.target) then
    cover "read skipped in a write cycle" true;
  end;
  -- No read can wait when each bank holds one word, as with OTHER_BANK at 1.
  cover "read waits for the write"
    OTHER_BANK = 1 | (head.valid & head_read & bank_writing(head.target));
  if head.valid & !health_room() then
    cover "event held for a health credit" true;
  end;
  if head.valid & window_waiting() & same_bank(window.target, head.target) then
    cover "event held for a record window read" true;
  end;
  if window_waiting() & bank_writing(window.target) then
    cover "record window read waits for a write" true;
  end;

  -- health request credits
  if credit_returned then returned := 1; else returned := 0; end;
  if health_request then
    assert "health request without a credit" credits + returned > 0;
  end;
  if request_in_flight then
    assert "health queue overrun" queue_count < HEALTH_PLACES;
    queue_count := queue_count + 1;
  end;
  if health_pop then
    queue_count := queue_count - 1;
  end;
  if health_request then
    credits := credits + returned - 1;
  else
    credits := credits + returned;
  end;
  credit_returned := credit_in_flight;
  credit_in_flight := health_pop;
  request_in_flight := health_request;

  -- record window
  if window.valid then
    if window.done then
      undefine window;
      window.valid := false;
      window.done := false;
    elsif window_start then
      window.done := true;
      undefine window.wait;
    else
      assert "record window read waits too long" window.wait < 2;
      window.wait := window.wait + 1;
    end;
  elsif next_window < 4 then
    window.valid := true;
    window.target := next_window;
    window.wait := 0;
  end;

  -- next head
  if issued | !head.valid then
    head := next_event;
  end;

  update := new_update;
  write := new_write;
  bank_output := new_bank_output;
  written_word := new_written_word;
end;

-- INITIAL STATE
startstate
begin
  for word: word_t do
    for half: half_t do
      stored[word][half].rtt := 0;
      stored[word][half].variation := 0;
    end;
  end;
  for target: record_t do
    expected[target].rtt := 0;
    expected[target].variation := 0;
  end;
  undefine bank_output;
  undefine head;
  head.valid := false;
  undefine update;
  update.valid := false;
  undefine write;
  write.valid := false;
  undefine written_word;
  undefine window;
  window.valid := false;
  window.done := false;
  credits := HEALTH_PLACES;
  credit_returned := false;
  request_in_flight := false;
  queue_count := 0;
  credit_in_flight := false;
end;

-- CYCLE
-- The crossbar may offer an event for records 0 to 2 whenever its queue head is free, and
-- offers none with 3, so a write that disturbs the idle record 3 shows. A window request
-- for any record starts with 0 to 3, and 4 starts none.
ruleset target: 0..3; loss: boolean; next_window: 0..4; health_pop: boolean;
        health_request: boolean do
  rule "clock edge"
    ((target = 3 & !loss) | (target < 3 & (issue() | !head.valid)))
    & (!health_pop | queue_count > 0)
    & (!health_request | write.valid)
    & (next_window = 4 | !window.valid)
  ==>
  var next_event: event_t;
  begin
    if target < 3 & (issue() | !head.valid) then
      next_event.valid := true;
      next_event.target := target;
      next_event.loss := loss;
    else
      undefine next_event;
      next_event.valid := false;
    end;
    clock(next_event, next_window, health_pop, health_request);
  end;
end;

-- PROPERTIES
invariant "record differs from the sequence of its events"
  update.valid | write.valid
  | forall target: record_t do
      stored[word_of(target)][half_of(target)] = expected[target]
    end;

liveness "pipeline drains"
  !head.valid & !update.valid & !write.valid & !window.valid & queue_count = 0;
