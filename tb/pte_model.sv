package pte_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // COUNTER INDICES
  localparam int PROBES_SENT      = 0;
  localparam int RETURNS_RECEIVED = 1;
  localparam int RETURNS_DROPPED  = 2;
  localparam int RETURNS_FOREIGN  = 3;
  localparam int RETURNS_STALE    = 4;
  localparam int RETURNS_GOOD     = 5;
  localparam int TIMEOUTS         = 6;
  localparam int RECORDS_UPDATED  = 7;
  localparam int HEALTH_CLEARS    = 8;
  localparam int HEALTH_RESTORES  = 9;
  localparam int HEALTH_REFUSED   = 10;
  localparam int BITMAP_READS     = 11;
  localparam int COUNTERS         = 12;

  // EVENT KINDS
  localparam bit [2:0] GOOD          = 3'd0;
  localparam bit [2:0] LOSS          = 3'd1;
  localparam bit [2:0] GOOD_OR_STALE = 3'd2;  // lane and scanner race, loser is stale
  localparam bit [2:0] GOOD_OR_DROP  = 3'd3;  // lane queue may have been full
  localparam bit [2:0] GOOD_TWO_RTT  = 3'd4;  // copies on two lanes, either one wins the free

  // SLOT STATES
  localparam int SLOT_FREE        = 0;
  localparam int SLOT_OUTSTANDING = 1;

  // Margin in 4 ns units between a return at the port and the earliest possible charge
  // of its slot, so that lane queueing can never turn a good return into a race.
  localparam int RACE_MARGIN = 64;

  // BANK ROTATION
  localparam int FAIRNESS_LIMIT   = 16;   // allocations a bank with free slots may be passed over
  localparam int LANE_PLACES      = 24;   // returns a lane can hold before its free request: 16 queued and the registers
  localparam int GENERATOR_PLACES = 8;    // descriptors between allocation and the port: four queued and the read pipeline

  typedef struct {
    longint mark;                          // cycle of the return, or its place among its lane's returns
    int     id;
  } release_t;

  typedef struct packed {
    bit [2:0]  kind;
    bit [1:0]  lane;
    bit [13:0] rtt;
    bit [1:0]  other_lane;
    bit [13:0] other_rtt;
  } path_event_t;

  // One possible state of a path, with the counter increments that led to it
  typedef struct packed {
    bit [31:0] record;
    bit        mask;
    int        good;
    int        stale;
    int        timeouts;
    int        dropped;
    int        clears;
    int        restores;
  } candidate_t;

  typedef struct packed {
    int        lane0;
    int        lane1;
    int        lane2;
    int        lane3;
    int        losses;
    candidate_t state;
  } partial_t;

  // RETURN CLASSES
  localparam int RETURN_IGNORED = 0;
  localparam int RETURN_FOREIGN = 1;
  localparam int RETURN_STALE   = 2;
  localparam int RETURN_GOOD    = 3;
  localparam int RETURN_RACE    = 4;

  function automatic bit [31:0] filter_update(input bit [31:0] record, input bit loss, input bit [13:0] rtt,
                                              input bit [2:0] rtt_shift, input bit [2:0] var_shift,
                                              input bit [2:0] loss_shift, input bit [7:0] loss_threshold,
                                              input bit [3:0] loss_streak_threshold,
                                              input bit [3:0] good_streak_threshold,
                                              output int request);
    int srtt;
    int variation;
    int loss_estimate;
    int streak;
    int difference;
    bit [31:0] result;

    srtt = int'(record[13:0]);
    variation = int'(record[19:14]);
    loss_estimate = int'(record[27:20]);
    streak = record[31] ? int'(record[31:28]) - 16 : int'(record[31:28]);
    request = 0;

    if (!loss) begin
      difference = int'(rtt) > srtt ? int'(rtt) - srtt : srtt - int'(rtt);
      srtt = (srtt - (srtt >> rtt_shift) + (int'(rtt) >> rtt_shift)) & 16'h3fff;
      variation = variation - (variation >> var_shift) + ((difference >> 2) >> var_shift);
      if (variation > 63) variation = 63;
      loss_estimate = loss_estimate - (loss_estimate >> loss_shift);
      streak = streak > 0 ? (streak + 1 > 7 ? 7 : streak + 1) : 1;
      if (streak >= int'(good_streak_threshold)) request = 2;
    end else begin
      loss_estimate = loss_estimate - (loss_estimate >> loss_shift) + (256 >> loss_shift);
      if (loss_estimate > 255) loss_estimate = 255;
      streak = streak < 0 ? (streak - 1 < -8 ? -8 : streak - 1) : -1;
      if ((loss_streak_threshold != 0 && -streak >= int'(loss_streak_threshold)) ||
          loss_estimate >= int'(loss_threshold))
        request = 1;
    end

    result[13:0] = srtt[13:0];
    result[19:14] = variation[5:0];
    result[27:20] = loss_estimate[7:0];
    result[31:28] = streak[3:0];
    return result;
  endfunction

  function automatic string record_text(bit [31:0] record);
    int streak;
    streak = record[31] ? int'(record[31:28]) - 16 : int'(record[31:28]);
    return $sformatf("%08h (srtt %0d var %0d loss %0d streak %0d)", record, record[13:0], record[19:14],
                     record[27:20], streak);
  endfunction

  class pte_model;

    // CONFIGURATION MIRROR
    bit        probe_enable;
    bit [15:0] engine_id;
    bit [3:0]  probe_class;
    bit [15:0] pacing_gap;
    bit [14:0] timeout;
    bit [2:0]  rtt_shift;
    bit [2:0]  var_shift;
    bit [2:0]  loss_shift;
    bit [7:0]  loss_threshold;
    bit [3:0]  loss_streak_threshold;
    bit [3:0]  good_streak_threshold;

    // identity fields accepted for a while after a change (skid buffer)
    bit [15:0] previous_engine_id;
    bit [3:0]  previous_probe_class;
    longint    identity_change_cycle;

    // timeout history for the earliest possible charge: cycle and value pairs
    longint    timeout_cycle[$];
    int        timeout_value[$];

    // SLOT TABLE
    bit [5:0]  slot_generation[1024];
    bit [11:0] slot_path[1024];
    bit [15:0] slot_send[1024];
    longint    slot_cycle[1024];
    int        slot_state[1024];
    int        slot_event_index[1024];   // pending event of the copy that freed the slot, for duplicates
    int        slot_event_settles[1024];
    int        path_settles[4096];
    int        outstanding_in_bank[4];
    int        outstanding;
    bit [31:0] sequence_number;
    longint    rotation_checked;
    int        passed_over[4];
    int        largest_gap;
    longint    accept_history[$];
    release_t  recent_releases[$];
    release_t  lane_releases[4][$];
    int        release_bank[4096];
    int        release_holds[4096];
    int        release_count;
    int        unsettled[4];
    longint    lane_returns[4];
    int        maybe_held[4];

    // ENTROPY TABLE
    bit [15:0] entropy_value[4096];
    bit        entropy_known[4096];

    // PATHS
    candidate_t  candidates[4096][$];
    path_event_t pending[4096][$];
    bit          loose[256];

    // COUNTERS
    longint    fixed_count[COUNTERS];
    longint    slack_low[COUNTERS];
    longint    slack_high[COUNTERS];

    int        epoch;
    int        errors;
    longint    cycle;
    string     context_text;

    function new();
      errors = 0;
      epoch = 0;
      cycle = 0;
      rotation_checked = 0;
      largest_gap = 0;
      release_count = 0;
      engine_id = 0;
      probe_class = 0;
      for (int p = 0; p < 4096; p++) begin
        entropy_known[p] = 0;
        path_settles[p] = 0;
      end
      axi_reset();
      core_reset();
    endfunction

    // A check that keeps failing is reported three times and then only counted
    int repeats[string];

    function void fail(string text, string check = "");
      errors++;
      if (check != "") begin
        if (!repeats.exists(check)) repeats[check] = 0;
        repeats[check]++;
        if (repeats[check] > 3) return;
      end
      $error("BENCH FAIL cycle %0d %s: %s", cycle, context_text, text);
    endfunction

    // RESETS
    function void axi_reset();
      settle_all();
      set_engine(16'h0000, 4'h0);
      probe_enable = 0;
      pacing_gap = 0;
      set_timeout(15'd2500);
      rtt_shift = 3;
      var_shift = 2;
      loss_shift = 4;
      loss_threshold = 26;
      loss_streak_threshold = 3;
      good_streak_threshold = 4;
    endfunction

    function void core_reset();
      candidate_t zero;
      zero = '0;
      zero.mask = 1;
      for (int s = 0; s < 1024; s++) begin
        slot_generation[s] = 0;
        slot_path[s] = 0;
        slot_send[s] = 0;
        slot_cycle[s] = 0;
        slot_state[s] = SLOT_FREE;
        slot_event_index[s] = -1;
      end
      for (int b = 0; b < 4; b++) outstanding_in_bank[b] = 0;
      outstanding = 0;
      sequence_number = 0;
      for (int b = 0; b < 4; b++) begin
        passed_over[b] = 0;
        maybe_held[b] = 0;
      end
      for (int l = 0; l < 4; l++) lane_returns[l] = 0;
      accept_history.delete();
      forget_releases();
      for (int p = 0; p < 4096; p++) begin
        candidates[p].delete();
        candidates[p].push_back(zero);
        pending[p].delete();
      end
      for (int d = 0; d < 256; d++) loose[d] = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        fixed_count[k] = 0;
        slack_low[k] = 0;
        slack_high[k] = 0;
      end
      epoch++;
    endfunction

    function void clear_counters();
      settle_all();
      for (int p = 0; p < 4096; p++)
        for (int c = 0; c < candidates[p].size(); c++) begin
          candidates[p][c].good = 0;
          candidates[p][c].stale = 0;
          candidates[p][c].timeouts = 0;
          candidates[p][c].dropped = 0;
          candidates[p][c].clears = 0;
          candidates[p][c].restores = 0;
        end
      for (int k = 0; k < COUNTERS; k++) begin
        fixed_count[k] = 0;
        slack_low[k] = 0;
        slack_high[k] = 0;
      end
    endfunction

    // CONFIGURATION
    function void set_engine(bit [15:0] id, bit [3:0] class_value);
      previous_engine_id = engine_id;
      previous_probe_class = probe_class;
      identity_change_cycle = cycle;
      engine_id = id;
      probe_class = class_value;
    endfunction

    // A lowered timeout may act from the start of the write, a raised one only from its end,
    // so the bench logs the lower of both at the start and the new value at the end.
    function void set_timeout(bit [14:0] value);
      timeout = value;
      timeout_cycle.push_back(cycle);
      timeout_value.push_back(int'(value));
      while (timeout_cycle.size() > 64) begin
        void'(timeout_cycle.pop_front());
        void'(timeout_value.pop_front());
      end
    endfunction

    function void note_timeout_write_start(bit [14:0] value);
      int low;
      low = value < timeout ? int'(value) : int'(timeout);
      timeout_cycle.push_back(cycle);
      timeout_value.push_back(low);
    endfunction

    function void set_filter(bit [2:0] a, bit [2:0] b, bit [2:0] c);
      settle_all();
      rtt_shift = a;
      var_shift = b;
      loss_shift = c;
    endfunction

    function void set_health(bit [7:0] loss_limit, bit [3:0] loss_streak, bit [3:0] good_streak);
      settle_all();
      loss_threshold = loss_limit;
      loss_streak_threshold = loss_streak;
      good_streak_threshold = good_streak;
    endfunction

    function int lowest_timeout_since(longint since);
      int low;
      int last_before;
      low = int'(timeout);
      last_before = -1;
      for (int i = 0; i < timeout_cycle.size(); i++) begin
        if (timeout_cycle[i] <= since) last_before = i;
        else if (timeout_value[i] < low) low = timeout_value[i];
      end
      if (last_before >= 0 && timeout_value[last_before] < low) low = timeout_value[last_before];
      return low;
    endfunction

    function void write_entropy(bit [7:0] destination, bit [1:0] bank, bit [63:0] word);
      for (int q = 0; q < 4; q++) begin
        entropy_value[{destination, bank, q[1:0]}] = word[16*q +: 16];
        entropy_known[{destination, bank, q[1:0]}] = 1;
      end
    endfunction

    function void forget_entropy(bit [7:0] destination, bit [1:0] bank);
      for (int q = 0; q < 4; q++) entropy_known[{destination, bank, q[1:0]}] = 0;
    endfunction

    // SLOT PROTOCOL
    function bit [15:0] elapsed(int slot, bit [31:0] now);
      return now[17:2] - slot_send[slot];
    endfunction

    function bit may_have_expired(int slot, bit [31:0] now);
      return int'(elapsed(slot, now)) >= lowest_timeout_since(slot_cycle[slot]);
    endfunction

    function void charge_loss(int slot);
      bit [11:0] path;
      path = slot_path[slot];
      pending[path].push_back('{kind: LOSS, lane: 0, rtt: 0, other_lane: 0, other_rtt: 0});
      fixed_count[TIMEOUTS]++;
      fixed_count[RECORDS_UPDATED]++;
      release_slot(slot);
    endfunction

    function void release_slot(int slot);
      if (slot_state[slot] == SLOT_OUTSTANDING) begin
        outstanding_in_bank[slot % 4]--;
        outstanding--;
      end
      slot_state[slot] = SLOT_FREE;
    endfunction

    // Free slots of each bank that the free list must hold, for the window since the given cycle and since
    // the allocation of the next descriptor to reach the port. A slot freed at a lane port stays taken
    // inside the engine while its return can still be in the lane (one of the last LANE_PLACES returns
    // there) or if its return came within the window, and one whose return may have been dropped stays
    // taken until the scanner charges it. The bench updates it once a cycle.
    int sure_free[4];

    function void note_release(int lane, int bank);
      int id;
      id = release_count % 4096;
      release_count++;
      release_bank[id] = bank;
      release_holds[id] = 2;
      unsettled[bank]++;
      recent_releases.push_back('{mark: cycle, id: id});
      lane_releases[lane].push_back('{mark: lane_returns[lane], id: id});
    endfunction

    function void settle_release(int id);
      release_holds[id]--;
      if (release_holds[id] == 0) unsettled[release_bank[id]]--;
    endfunction

    function void forget_releases();
      recent_releases.delete();
      for (int l = 0; l < 4; l++) lane_releases[l].delete();
      for (int b = 0; b < 4; b++) unsettled[b] = 0;
    endfunction

    function void update_sure_free(longint since);
      if (accept_history.size() == GENERATOR_PLACES && accept_history[0] < since) since = accept_history[0];
      while (recent_releases.size() != 0 && recent_releases[0].mark <= since)
        settle_release(recent_releases.pop_front().id);
      for (int l = 0; l < 4; l++)
        while (lane_releases[l].size() != 0 && lane_releases[l][0].mark <= lane_returns[l] - LANE_PLACES)
          settle_release(lane_releases[l].pop_front().id);
      for (int b = 0; b < 4; b++) sure_free[b] = 256 - outstanding_in_bank[b] - maybe_held[b] - unsettled[b];
    endfunction

    function void accept_descriptor(bit [95:0] descriptor, bit [31:0] now);
      bit [7:0]  destination;
      bit [3:0]  index;
      bit [15:0] entropy;
      int        slot;
      bit [5:0]  generation;
      bit [5:0]  expected_generation;
      bit [3:0]  class_value;
      bit [15:0] id;
      bit [31:0] sequence_field;
      bit [11:0] path;

      destination = descriptor[7:0];
      index = descriptor[11:8];
      entropy = descriptor[27:12];
      slot = int'(descriptor[37:28]);
      generation = descriptor[43:38];
      class_value = descriptor[47:44];
      id = descriptor[63:48];
      sequence_field = descriptor[95:64];
      path = {destination, index};

      if (sequence_field != sequence_number)
        fail($sformatf("descriptor_exactly_once: descriptor %024h: sequence number %0d, expected %0d", descriptor, sequence_field, sequence_number));
      sequence_number = sequence_field + 1;

      if (!(id == engine_id && class_value == probe_class) &&
          !(cycle - identity_change_cycle < 64 && id == previous_engine_id && class_value == previous_probe_class))
        fail($sformatf("descriptor %024h: engine id %04h class %0d, expected %04h class %0d", descriptor, id,
                       class_value, engine_id, probe_class));

      if (entropy_known[path] && entropy != entropy_value[path])
        fail($sformatf("descriptor %024h: entropy value %04h for path %03h, expected %04h", descriptor, entropy,
                       path, entropy_value[path]));

      // fairness: a bank that surely had a free slot when this slot was allocated is passed over at most
      // FAIRNESS_LIMIT times in a row
      for (int b = 0; b < 4; b++) begin
        if (b == slot % 4) passed_over[b] = 0;
        else if (accept_history.size() == GENERATOR_PLACES && sure_free[b] > 0) begin
          passed_over[b]++;
          if (passed_over[b] > largest_gap) largest_gap = passed_over[b];
          if (passed_over[b] > FAIRNESS_LIMIT)
            fail($sformatf("bank_rotation: descriptor %024h: slot bank %0d, with %0d free slots, passed over by %0d allocations in a row",
                           descriptor, b, sure_free[b], passed_over[b]), "bank_rotation");
        end else
          passed_over[b] = 0;
      end
      if (accept_history.size() == GENERATOR_PLACES) rotation_checked++;
      accept_history.push_back(cycle);
      if (accept_history.size() > GENERATOR_PLACES) void'(accept_history.pop_front());

      if (slot_state[slot] == SLOT_OUTSTANDING) begin
        if (may_have_expired(slot, now))
          charge_loss(slot);
        else
          fail($sformatf("descriptor %024h: slot %0d issued again while outstanding (sent at %0d units, now %0d, timeout %0d)",
                         descriptor, slot, slot_send[slot], now[17:2], timeout));
      end

      expected_generation = slot_generation[slot] == 63 ? 6'd1 : slot_generation[slot] + 6'd1;
      if (generation != expected_generation)
        fail($sformatf("descriptor %024h: slot %0d generation %0d, expected %0d", descriptor, slot, generation,
                       expected_generation));

      slot_generation[slot] = generation;
      slot_path[slot] = path;
      slot_send[slot] = now[17:2];
      slot_cycle[slot] = cycle;
      slot_state[slot] = SLOT_OUTSTANDING;
      outstanding_in_bank[slot % 4]++;
      outstanding++;
      fixed_count[PROBES_SENT]++;
    endfunction

    // Classifies a return presented at a lane port and queues its path event.
    // may_drop marks a return that a full lane queue may have dropped.
    function int present_return(int lane, bit [63:0] data, bit [31:0] now, int return_epoch, bit may_drop);
      int        slot;
      bit [11:0] path;
      bit        near_timeout;

      if (return_epoch != epoch) return RETURN_IGNORED;
      fixed_count[RETURNS_RECEIVED]++;

      if (data[63:48] != engine_id) begin
        if (may_drop) begin
          slack_low[RETURNS_FOREIGN]--;
          slack_high[RETURNS_DROPPED]++;
        end
        fixed_count[RETURNS_FOREIGN]++;
        return RETURN_FOREIGN;
      end

      // only a return that surely takes a place in the lane queue moves the lane's window on
      if (!may_drop) lane_returns[lane]++;
      slot = int'(data[37:28]);
      path = {data[7:0], data[11:8]};
      if (slot_state[slot] != SLOT_OUTSTANDING || slot_generation[slot] != data[43:38] || slot_path[slot] != path) begin
        if (slot_generation[slot] == data[43:38] && slot_path[slot] == path && slot_event_index[slot] >= 0 &&
            slot_event_settles[slot] == path_settles[path] && slot_event_index[slot] < pending[path].size()) begin
          int e;
          e = slot_event_index[slot];
          slot_event_index[slot] = -1;
          if (pending[path][e].kind == GOOD && pending[path][e].lane != lane[1:0]) begin
            pending[path][e].kind = GOOD_TWO_RTT;
            pending[path][e].other_lane = lane[1:0];
            pending[path][e].other_rtt = rtt_of(slot, now);
          end else if (pending[path][e].kind != GOOD && pending[path][e].lane != lane[1:0])
            fail("bench: a copy on another lane must not follow a return that races the scanner or a full queue");
        end
        if (may_drop) begin
          slack_low[RETURNS_STALE]--;
          slack_high[RETURNS_DROPPED]++;
        end
        fixed_count[RETURNS_STALE]++;
        return RETURN_STALE;
      end

      near_timeout = int'(elapsed(slot, now)) + RACE_MARGIN >= lowest_timeout_since(slot_cycle[slot]);
      if (may_drop && near_timeout)
        fail("bench: a return that may be dropped must not also race the scanner");
      fixed_count[RECORDS_UPDATED]++;
      slot_event_index[slot] = pending[path].size();
      slot_event_settles[slot] = path_settles[path];
      if (may_drop)
        pending[path].push_back('{kind: GOOD_OR_DROP, lane: lane[1:0], rtt: rtt_of(slot, now), other_lane: 0, other_rtt: 0});
      else if (near_timeout)
        pending[path].push_back('{kind: GOOD_OR_STALE, lane: lane[1:0], rtt: rtt_of(slot, now), other_lane: 0, other_rtt: 0});
      else begin
        pending[path].push_back('{kind: GOOD, lane: lane[1:0], rtt: rtt_of(slot, now), other_lane: 0, other_rtt: 0});
        fixed_count[RETURNS_GOOD]++;
      end
      if (may_drop) maybe_held[slot % 4]++;
      note_release(lane, slot % 4);
      release_slot(slot);
      return near_timeout ? RETURN_RACE : RETURN_GOOD;
    endfunction

    function bit [13:0] rtt_of(int slot, bit [31:0] now);
      bit [15:0] value;
      value = elapsed(slot, now);
      return value > 16383 ? 14'd16383 : value[13:0];
    endfunction

    // Charges every outstanding slot, once the bench has seen all charges counted
    function void charge_all_outstanding();
      for (int s = 0; s < 1024; s++)
        if (slot_state[s] == SLOT_OUTSTANDING) charge_loss(s);
      for (int b = 0; b < 4; b++) maybe_held[b] = 0;
      forget_releases();
    endfunction

    function int expired_count(bit [31:0] now);
      int count;
      count = 0;
      for (int s = 0; s < 1024; s++)
        if (slot_state[s] == SLOT_OUTSTANDING && may_have_expired(s, now)) count++;
      return count;
    endfunction

    // PATH SETTLING
    function candidate_t apply_event(candidate_t state, bit loss, bit [13:0] rtt);
      int request;
      state.record = filter_update(state.record, loss, rtt, rtt_shift, var_shift, loss_shift, loss_threshold,
                                   loss_streak_threshold, good_streak_threshold, request);
      if (request == 1 && state.mask) begin
        state.mask = 0;
        state.clears++;
      end
      if (request == 2 && !state.mask) begin
        state.mask = 1;
        state.restores++;
      end
      return state;
    endfunction

    // True when one path of the destination keeps its bit through every order, so no clear can be refused
    function bit destination_is_safe(int destination);
      for (int i = 0; i < 16; i++) begin
        int p;
        bit keeps;
        p = destination * 16 + i;
        keeps = 1;
        for (int c = 0; c < candidates[p].size(); c++) if (!candidates[p][c].mask) keeps = 0;
        for (int e = 0; e < pending[p].size(); e++) if (pending[p][e].kind != GOOD) keeps = 0;
        if (keeps) return 1;
      end
      return 0;
    endfunction

    function void settle_destination(int destination);
      bit busy;
      longint clears_before;
      longint restores_before;
      busy = 0;
      for (int i = 0; i < 16; i++) if (pending[destination * 16 + i].size() != 0) busy = 1;
      if (!busy) return;
      if (!destination_is_safe(destination)) begin
        if (!loose[destination]) begin
          loose[destination] = 1;
        end
        // clears may be refused in any order here: the bitmap check takes the observed bits
        for (int i = 0; i < 16; i++) begin
          int p;
          p = destination * 16 + i;
          for (int e = 0; e < pending[p].size(); e++) if (pending[p][e].kind != GOOD) slack_high[HEALTH_REFUSED]++;
        end
      end
      clears_before = fixed_count[HEALTH_CLEARS];
      restores_before = fixed_count[HEALTH_RESTORES];
      for (int i = 0; i < 16; i++) settle_path(destination * 16 + i);
      if (loose[destination]) begin
        // counts of clears and restores are only bounded until the bits are observed
        slack_low[HEALTH_CLEARS] -= fixed_count[HEALTH_CLEARS] - clears_before;
        slack_low[HEALTH_RESTORES] -= fixed_count[HEALTH_RESTORES] - restores_before;
        for (int i = 0; i < 16; i++) begin
          int p;
          p = destination * 16 + i;
          for (int c = 0; c < candidates[p].size(); c++) begin
            slack_low[HEALTH_CLEARS] -= candidates[p][c].clears;
            slack_low[HEALTH_RESTORES] -= candidates[p][c].restores;
          end
        end
        slack_high[HEALTH_CLEARS] += 16;
        slack_high[HEALTH_RESTORES] += 16;
      end
    endfunction

    function void settle_all();
      for (int d = 0; d < 256; d++) settle_destination(d);
    endfunction

    function void settle_path(int p);
      path_event_t events[$];
      int          ambiguous[$];
      candidate_t  result[$];
      int          single_lane;
      bit          simple;

      if (pending[p].size() == 0) return;
      events = pending[p];
      pending[p].delete();
      path_settles[p]++;
      foreach (events[e]) if (events[e].kind inside {GOOD_OR_STALE, GOOD_OR_DROP, GOOD_TWO_RTT}) ambiguous.push_back(e);
      if (ambiguous.size() > 8) begin
        fail($sformatf("model: path %03h has %0d undecided events, too many to enumerate", p, ambiguous.size()));
        return;
      end

      // fast path: one ordered stream
      simple = ambiguous.size() == 0;
      single_lane = -1;
      foreach (events[e]) begin
        if (events[e].kind == GOOD) begin
          if (single_lane >= 0 && single_lane != events[e].lane) simple = 0;
          single_lane = events[e].lane;
        end
      end
      foreach (events[e]) if (events[e].kind == LOSS && single_lane >= 0) simple = 0;

      for (int c = 0; c < candidates[p].size(); c++) begin
        for (int choice = 0; choice < (1 << ambiguous.size()); choice++) begin
          candidate_t start;
          path_event_t lane_events[4][$];
          int losses;
          start = candidates[p][c];
          losses = 0;
          foreach (events[e]) begin
            bit second_choice;
            second_choice = 0;
            foreach (ambiguous[a]) if (ambiguous[a] == e && choice[a]) second_choice = 1;
            case (events[e].kind)
              GOOD: lane_events[events[e].lane].push_back(events[e]);
              LOSS: losses++;
              GOOD_OR_STALE:
                if (second_choice) begin
                  losses++;
                  start.stale++;
                  start.timeouts++;
                end else begin
                  lane_events[events[e].lane].push_back(events[e]);
                  start.good++;
                end
              GOOD_OR_DROP:
                if (second_choice) begin
                  losses++;
                  start.dropped++;
                  start.timeouts++;
                end else begin
                  lane_events[events[e].lane].push_back(events[e]);
                  start.good++;
                end
              default:
                if (second_choice) begin
                  path_event_t copy;
                  copy = events[e];
                  copy.rtt = copy.other_rtt;
                  lane_events[copy.other_lane].push_back(copy);
                end else
                  lane_events[events[e].lane].push_back(events[e]);
            endcase
          end
          if (simple) begin
            for (int l = 0; l < 4; l++) for (int e = 0; e < lane_events[l].size(); e++) start = apply_event(start, 0, lane_events[l][e].rtt);
            for (int i = 0; i < losses; i++) start = apply_event(start, 1, 0);
            add_unique(result, start);
          end else
            interleave(result, start, lane_events, losses);
        end
      end
      if (result.size() > 256) begin
        fail($sformatf("model: path %03h has %0d possible states, too many to follow", p, result.size()));
        while (result.size() > 256) void'(result.pop_back());
      end
      candidates[p] = result;
      fold(p);
    endfunction

    function void add_unique(ref candidate_t list[$], input candidate_t item);
      foreach (list[i]) if (list[i] == item) return;
      list.push_back(item);
    endfunction

    // Every order of the lane streams and the scanner's losses, kept as a set of partial states
    function void interleave(ref candidate_t result[$], input candidate_t start, input path_event_t lane_events[4][$],
                             input int losses);
      partial_t frontier[$];
      partial_t next[$];
      int total;
      total = losses;
      for (int l = 0; l < 4; l++) total += lane_events[l].size();
      frontier.push_back('{lane0: 0, lane1: 0, lane2: 0, lane3: 0, losses: 0, state: start});
      for (int step = 0; step < total; step++) begin
        next.delete();
        foreach (frontier[f]) begin
          int position[4];
          position[0] = frontier[f].lane0;
          position[1] = frontier[f].lane1;
          position[2] = frontier[f].lane2;
          position[3] = frontier[f].lane3;
          for (int l = 0; l < 4; l++) begin
            if (position[l] < lane_events[l].size()) begin
              partial_t item;
              item = frontier[f];
              item.state = apply_event(item.state, 0, lane_events[l][position[l]].rtt);
              case (l)
                0: item.lane0++;
                1: item.lane1++;
                2: item.lane2++;
                default: item.lane3++;
              endcase
              add_partial(next, item);
            end
          end
          if (frontier[f].losses < losses) begin
            partial_t item;
            item = frontier[f];
            item.state = apply_event(item.state, 1, 0);
            item.losses++;
            add_partial(next, item);
          end
        end
        frontier = next;
        if (frontier.size() > 4096) begin
          fail("model: too many orders to enumerate");
          return;
        end
      end
      foreach (frontier[f]) add_unique(result, frontier[f].state);
    endfunction

    function void add_partial(ref partial_t list[$], input partial_t item);
      foreach (list[i]) if (list[i] == item) return;
      list.push_back(item);
    endfunction

    // A path with one possible state moves its counts into the fixed totals
    function void fold(int p);
      if (candidates[p].size() != 1) return;
      fixed_count[RETURNS_GOOD] += candidates[p][0].good;
      fixed_count[RETURNS_STALE] += candidates[p][0].stale;
      fixed_count[TIMEOUTS] += candidates[p][0].timeouts;
      fixed_count[RETURNS_DROPPED] += candidates[p][0].dropped;
      fixed_count[HEALTH_CLEARS] += candidates[p][0].clears;
      fixed_count[HEALTH_RESTORES] += candidates[p][0].restores;
      candidates[p][0].good = 0;
      candidates[p][0].stale = 0;
      candidates[p][0].timeouts = 0;
      candidates[p][0].dropped = 0;
      candidates[p][0].clears = 0;
      candidates[p][0].restores = 0;
    endfunction

    // OBSERVATIONS
    function void check_record(int p, bit [31:0] seen);
      candidate_t kept[$];
      string expected;
      settle_destination(p / 16);
      expected = "";
      for (int c = 0; c < candidates[p].size(); c++) begin
        if (candidates[p][c].record == seen) kept.push_back(candidates[p][c]);
        expected = {expected, " ", record_text(candidates[p][c].record)};
      end
      if (kept.size() == 0) begin
        fail($sformatf("record of path %03h (destination %0d, index %0d) reads %s, expected one of%s", p, p / 16,
                       p % 16, record_text(seen), expected));
        return;
      end
      candidates[p] = kept;
      fold(p);
    endfunction

    function void check_bitmap_word(int word, bit [63:0] seen, string port_name);
      for (int k = 0; k < 4; k++) begin
        int destination;
        bit [15:0] bits;
        destination = word * 4 + k;
        settle_destination(destination);
        bits = seen[16*k +: 16];
        if (loose[destination]) begin
          if (bits == 0)
            fail($sformatf("%s word %0d: destination %0d has no path left", port_name, word, destination));
          for (int i = 0; i < 16; i++)
            for (int c = 0; c < candidates[destination * 16 + i].size(); c++) candidates[destination * 16 + i][c].mask = bits[i];
          loose[destination] = 0;
          continue;
        end
        for (int i = 0; i < 16; i++) begin
          int p;
          candidate_t kept[$];
          string expected;
          p = destination * 16 + i;
          expected = "";
          for (int c = 0; c < candidates[p].size(); c++) begin
            if (candidates[p][c].mask == bits[i]) kept.push_back(candidates[p][c]);
            expected = {expected, $sformatf(" %0d", candidates[p][c].mask)};
          end
          if (kept.size() == 0)
            fail($sformatf("%s word %0d = %016h: bit %0d (path %03h) is %0d, expected%s", port_name, word, seen,
                           16 * k + i, p, bits[i], expected));
          else begin
            candidates[p] = kept;
            fold(p);
          end
        end
      end
    endfunction

    function bit expected_mask(int p);
      settle_destination(p / 16);
      return candidates[p][0].mask;
    endfunction

    function bit mask_is_known(int p);
      settle_destination(p / 16);
      if (loose[p / 16]) return 0;
      for (int c = 0; c < candidates[p].size(); c++) if (candidates[p][c].mask != candidates[p][0].mask) return 0;
      return 1;
    endfunction

    function bit [31:0] only_record(int p);
      settle_destination(p / 16);
      return candidates[p][0].record;
    endfunction

    function bit record_is_known(int p);
      settle_destination(p / 16);
      return candidates[p].size() == 1;
    endfunction

    // Range of a counter over the states still possible
    function void counter_range(int k, output longint low, output longint high);
      settle_all();
      low = fixed_count[k] + slack_low[k];
      high = fixed_count[k] + slack_high[k];
      if (k inside {RETURNS_GOOD, RETURNS_STALE, TIMEOUTS, RETURNS_DROPPED, HEALTH_CLEARS, HEALTH_RESTORES}) begin
        for (int p = 0; p < 4096; p++) begin
          longint smallest;
          longint largest;
          if (candidates[p].size() == 1 && candidates[p][0].good == 0 && candidates[p][0].stale == 0 &&
              candidates[p][0].timeouts == 0 && candidates[p][0].dropped == 0 && candidates[p][0].clears == 0 &&
              candidates[p][0].restores == 0)
            continue;
          smallest = 1 << 30;
          largest = -(1 << 30);
          for (int c = 0; c < candidates[p].size(); c++) begin
            longint value;
            case (k)
              RETURNS_GOOD: value = candidates[p][c].good;
              RETURNS_STALE: value = candidates[p][c].stale;
              TIMEOUTS: value = candidates[p][c].timeouts;
              RETURNS_DROPPED: value = candidates[p][c].dropped;
              HEALTH_CLEARS: value = candidates[p][c].clears;
              default: value = candidates[p][c].restores;
            endcase
            if (value < smallest) smallest = value;
            if (value > largest) largest = value;
          end
          low += smallest;
          high += largest;
        end
      end
      if (low < 0) low = 0;
    endfunction

    function bit counters_exact();
      longint low;
      longint high;
      for (int k = 0; k < COUNTERS; k++) begin
        counter_range(k, low, high);
        if (low != high) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
