--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -244,9 +244,10 @@
   bit  dead_path [4096];
   int  path_probes [4096] = '{default: 0};
   bit  lanes_paused = 0;
-  int  ready_mode = 0;              // 0 high, 1 one-cycle dips, 2 forced
+  int  ready_mode = 0;              // 0 high, 1 one-cycle dips, 2 forced, 3 at ready_edges
   int  ready_dip_percent = 20;
   bit  ready_forced = 1;
+  bit  ready_edges [longint];       // edges that take a descriptor in mode 3
   bit  bitmap_background = 0;
   int  bitmap_background_percent = 30;
   bit  record_probe_cycles = 0;
@@ -367,6 +368,7 @@
     case (ready_mode)
       0: descriptor_ready <= 1;
       1: descriptor_ready <= descriptor_ready ? !chance(ready_dip_percent) : 1'b1;
+      3: descriptor_ready <= ready_edges.exists(cycle + 1);
       default: descriptor_ready <= ready_forced;
     endcase
   end
@@ -1063,6 +1065,8 @@
         if (lane_queue[l][i].due < cycle + 2 + i * spacing) lane_queue[l][i].due = cycle + 2 + i * spacing;
   endfunction
 
+  localparam int SWEEP_BOUND = 21568;  // cycles from a probe's timeout to its charge
+
   // Stops probing, delivers every planned return and waits until every probe has been charged
   task automatic quiesce(string label);
     bit [31:0] updated;
@@ -1079,7 +1083,8 @@
     while (queued_returns() != 0 && cycle - start < 100000) @(posedge clk);
     if (queued_returns() != 0) fail($sformatf("%s: returns still queued", label));
     wait_cycles(64);
-    limit = cycles_for_units(model.timeout) + 20000;   // and one scanner sweep, 16,384 cycles at any period
+    // Return matching: a probe with no good return is charged "at most 21,568 cycles after" its timeout
+    limit = cycles_for_units(model.timeout) + SWEEP_BOUND;
     start = cycle;
     forever begin
       read_counter(RECORDS_UPDATED, updated);
@@ -1405,6 +1410,126 @@
     axi_skew = 0;
   endtask
 
+  // EDGES OF THE RATES
+  // One slot bank free while its own returns come in. The lanes go first there, and the generator must still
+  // give at least 1 descriptor in every 14 cycles (Probe generation: "at least 1 descriptor in every 14 cycles
+  // holds there always"). The returns go one every FLOOR_SPACING cycles, in turn over the lanes, so that no lane
+  // queue fills while its reads wait at most 15 cycles each (Slot-bank order), since the lanes may drop returns
+  // in this state.
+  localparam int FLOOR_CYCLES = 2000;
+  localparam int FLOOR_SPACING = 4;
+
+  task automatic one_bank_floor();
+    longint start;
+    longint judged;
+    longint probes;
+    longint due;
+    int     lane;
+    bit [31:0] dropped_before;
+    bit [31:0] dropped;
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    delay_min = 40;
+    delay_max = 120;
+    held_slot_banks = 4'b0111;
+    enable_probes(0);
+    start = cycle;
+    while ((model.outstanding_in_bank[0] < 256 || model.outstanding_in_bank[1] < 256 ||
+            model.outstanding_in_bank[2] < 256) && cycle - start < 8000)
+      @(posedge clk);
+    if (model.outstanding_in_bank[0] < 256 || model.outstanding_in_bank[1] < 256 || model.outstanding_in_bank[2] < 256)
+      fail("one_bank_floor: slot banks 0 to 2 never filled");
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    while (queued_returns() != 0) @(posedge clk);
+    wait_cycles(RETURN_QUIET);
+    read_counter(RETURNS_DROPPED, dropped_before);
+
+    // window
+    held_slot_banks = 4'b1111;
+    enable_probes(0);
+    judged = issue_floor_cycles;
+    probes = accepted_total;
+    start = cycle;
+    due = cycle;
+    lane = 0;
+    while (cycle - start < FLOOR_CYCLES) begin
+      @(posedge clk);
+      for (int i = 0; i < held.size(); i++)
+        if (held[i].data[29:28] == 2'd3) begin
+          due = due < held[i].due + delay_min ? held[i].due + delay_min : due + FLOOR_SPACING;
+          schedule_return(lane, due, held[i].data, 0, held[i].epoch);
+          lane = (lane + 1) % 4;
+          held.delete(i);
+          i--;
+        end
+    end
+    note($sformatf("one_bank_floor: %0d probes in %0d cycles with slot bank 3 alone and its returns coming in, 1 in 14 judged in %0d cycles, longest gap %0d",
+                   accepted_total - probes, FLOOR_CYCLES, issue_floor_cycles - judged, issue_floor_gap));
+    if (issue_floor_cycles - judged < FLOOR_CYCLES / 2)
+      fail($sformatf("one_bank_floor: 1 in 14 judged in only %0d of %0d cycles", issue_floor_cycles - judged,
+                     FLOOR_CYCLES));
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    held_slot_banks = 4'b0111;
+    release_held_banks(4'b1000, FLOOR_SPACING);
+    while (queued_returns() != 0) @(posedge clk);
+    wait_cycles(100);
+    read_counter(RETURNS_DROPPED, dropped);
+    if (dropped != dropped_before)
+      fail($sformatf("one_bank_floor: %0d returns dropped at one return in %0d cycles", dropped - dropped_before,
+                     FLOOR_SPACING));
+  endtask
+
+  // The returns of the free banks stop after 16 on every lane at once, which keeps the lanes reading those banks
+  // for as long as they can. From RETURN_QUIET cycles after the last of them the rate of 3 in 5 (two banks) or
+  // 1 in 3 (one bank) is judged again (Probe generation: "these two rates hold while no return for a slot in
+  // those banks has been presented in the last 272 cycles"). Every probe's return is held meanwhile.
+  task automatic quiet_edge(bit [3:0] full_banks, int level, string check);
+    return_item_t chosen [4][$];
+    longint start;
+    longint last;
+    longint judged;
+    int     lane;
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    while (queued_returns() != 0) @(posedge clk);
+    hold_all = 1;
+    enable_probes(0);
+    start = cycle;
+    while (cycle - start < 400) begin
+      int count;
+      count = 0;
+      foreach (held[i]) if (!full_banks[held[i].data[29:28]]) count++;
+      if (count >= 64) break;
+      @(posedge clk);
+    end
+    lane = 0;
+    for (int i = 0; i < held.size() && chosen[3].size() < 16; i++)
+      if (!full_banks[held[i].data[29:28]]) begin
+        chosen[lane].push_back(held[i]);
+        held.delete(i);
+        i--;
+        lane = (lane + 1) % 4;
+      end
+    if (chosen[3].size() < 16) fail($sformatf("%s: only %0d returns of the free banks held", check, held.size()));
+    for (int l = 0; l < 4; l++)
+      foreach (chosen[l][i]) schedule_return(l, cycle + 2, chosen[l][i].data, 0, chosen[l][i].epoch);
+    while (queued_returns() != 0) @(posedge clk);
+    last = 0;
+    for (int b = 0; b < 4; b++) if (!full_banks[b] && last_return_edge[b] > last) last = last_return_edge[b];
+    judged = issue_rule_cycles[level];
+    while (cycle < last + RETURN_QUIET + 64) @(posedge clk);
+    note($sformatf("%s: last return at cycle %0d, rate judged in %0d of the first 64 cycles past the edge", check, last,
+                   issue_rule_cycles[level] - judged));
+    if (issue_rule_cycles[level] - judged < 32)
+      fail($sformatf("%s: the rate was judged in only %0d cycles past the edge", check, issue_rule_cycles[level] - judged));
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    hold_all = 0;
+    release_held_banks(~full_banks, 2);
+  endtask
+
   // SLOT RACES
   function automatic void release_held_banks(bit [3:0] banks, int spacing);
     longint due;
@@ -1458,6 +1583,105 @@
     release_held_banks(~full_banks, 2);
   endtask
 
+  // SHORT SPELLS OF FOUR FREE BANKS
+  // Slot-bank order: "the turn moves on by the LFSR's two low bits as well, once every bank has shown free slots
+  // in the search registers for 16 cycles". With slot bank 0 full and ready high only at picked edges, each such
+  // edge lets the generator take one slot at the next edge. Two returns of bank 0 on an idle lane show all four
+  // banks free from 7 edges after the first one (freed 5 cycles later, seen 2 cycles late). A group's last take
+  // 13 cycles into that spell must leave the plain turn, and one 17 cycles in must take the step in some spells,
+  // so that the first bound cannot pass on a spell that starts later than counted here.
+  localparam int SPELL_TRIALS = 8;
+  localparam int SPELL_EARLY_TAKE = 20;           // edges from the first return to the group's last take
+  localparam int SPELL_LATE_TAKE = 24;
+
+  task automatic ready_pulse(longint edge_number);
+    ready_edges[edge_number] = 1;
+    while (cycle < edge_number + 2) @(posedge clk);
+  endtask
+
+  function automatic int port_bank();
+    return int'(descriptor_data[29:28]);
+  endfunction
+
+  task automatic short_spell_step();
+    int stepped [2];
+    ready_edges.delete();
+    ready_mode = 3;
+    hold_all = 1;
+    enable_probes(0);
+    wait_cycles(32);
+    if (descriptor_valid !== 1'b1) fail("short_spell_step: no descriptor waiting with ready low");
+    stepped = '{0, 0};
+    for (int trial = 0; trial < 2 * SPELL_TRIALS; trial++) begin
+      int     late;
+      longint first_return;
+      longint group_edge;
+      int     next_written;
+      int     group_bank;
+      int     next_bank;
+      int     plain_bank;
+      int     released;
+      late = trial / SPELL_TRIALS;
+
+      // next take ends a group
+      while (descriptor_data[9:8] != 2'd3) ready_pulse(cycle + 2);
+      wait_cycles(8);
+
+      // two returns of bank 0
+      first_return = cycle + 3;
+      released = 0;
+      for (int i = 0; i < held.size() && released < 2; i++)
+        if (held[i].data[29:28] == 2'd0) begin
+          schedule_return(trial % 4, first_return - 1 + released, held[i].data, 0, held[i].epoch);
+          held.delete(i);
+          i--;
+          released++;
+        end
+      if (released != 2) begin
+        fail("short_spell_step: no held returns of slot bank 0");
+        break;
+      end
+
+      // last take of the group, then the next take three edges later
+      group_edge = first_return + (late ? SPELL_LATE_TAKE : SPELL_EARLY_TAKE);
+      while (cycle < group_edge - 3) @(posedge clk);
+      ready_pulse(group_edge - 1);
+      next_written = port_bank();
+      ready_pulse(group_edge + 2);
+
+      // both reach the port four takes later
+      for (int i = 0; i < 2; i++) ready_pulse(cycle + 2);
+      group_bank = port_bank();
+      ready_pulse(cycle + 2);
+      next_bank = port_bank();
+      ready_pulse(cycle + 2);
+      plain_bank = (group_bank + 1) % 4;
+      if (plain_bank == next_written) plain_bank = (plain_bank + 1) % 4;
+      if (next_bank != plain_bank) stepped[late]++;
+
+      // bank 0 fills again
+      for (int i = 0; i < 40 && model.outstanding_in_bank[0] < 256; i++) ready_pulse(cycle + 2);
+      if (model.outstanding_in_bank[0] < 256) fail("short_spell_step: slot bank 0 did not fill again");
+      wait_cycles(8);
+    end
+    note($sformatf("short_spell_step: the turn took the step in %0d of %0d spells at 13 cycles and %0d of %0d at 17",
+                   stepped[0], SPELL_TRIALS, stepped[1], SPELL_TRIALS));
+    if (stepped[0] != 0)
+      fail($sformatf("short_spell_step: the turn took the LFSR step in %0d of %0d spells of 13 cycles of four free banks",
+                     stepped[0], SPELL_TRIALS));
+    if (stepped[1] == 0)
+      fail($sformatf("short_spell_step: the turn never took the LFSR step in %0d spells of 17 cycles of four free banks",
+                     SPELL_TRIALS));
+
+    write_register(CONTROL, 0);
+    ready_mode = 0;
+    ready_edges.delete();
+    wait_descriptors_idle();
+    hold_all = 0;
+    release_held_banks(4'b1110, 2);
+    while (queued_returns() != 0) @(posedge clk);
+  endtask
+
   task automatic test_slot_races();
     longint start;
     int seen_full;
@@ -1557,9 +1781,19 @@
       fail($sformatf("full_bank_skipped: %0d probes in %0d cycles with slot bank 0 full, expected one every cycle",
                      descriptors_in_window, cycle - start));
 
+    // The returns of the window come back at one a cycle with slot bank 0 still full, twice the rate of the
+    // fill below, and lanes may drop returns there (design review R-18). They come back with probing stopped.
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    while (queued_returns() != 0) @(posedge clk);
+    short_spell_step();
+
     // two slot banks full, then three: at least 3 probes in every 5 cycles, then 1 in every 3
     fill_and_measure_banks(4'b0011, 3, 5, "two_banks_left");
+    quiet_edge(4'b0011, 2, "three_in_five_edge");
     fill_and_measure_banks(4'b0111, 1, 3, "one_bank_left");
+    one_bank_floor();
+    quiet_edge(4'b0111, 1, "one_in_three_edge");
     write_register(CONTROL, 0);
     begin
       bit [31:0] dropped;
@@ -1908,6 +2142,9 @@
     end
 
     lane_wait_bound();
+
+    // one plane of the fabric fails
+    plane_failure_step();
   endtask
 
   // One lane floods record bank 0 at one return a cycle, twice what a run on one bank takes, while the
@@ -2481,7 +2718,8 @@
     while (cycle < expiry - 2000) wait_cycles(expiry - 2000 - cycle < 10000 ? expiry - 2000 - cycle : 10000);
     read_counter(TIMEOUTS, value);
     if (value != 0) fail($sformatf("largest_timeout_charged: %0d timeouts before the dead probe expired", value));
-    while (cycle < expiry + 16384 + 4000) wait_cycles(4000);
+    // Return matching: the dead probe is charged at most 21,568 cycles after its timeout
+    while (cycle < expiry + SWEEP_BOUND) wait_cycles(expiry + SWEEP_BOUND - cycle < 4000 ? expiry + SWEEP_BOUND - cycle : 4000);
     read_counter(TIMEOUTS, value);
     if (value != 1)
       fail($sformatf("largest_timeout_charged: %0d timeouts %0d cycles after the dead probe expired, expected 1", value,
@@ -2542,6 +2780,230 @@
     return_percent = 100;
   endtask
 
+  // PLANE FAILURE
+  // By default one plane of sixteen fails: every path whose entropy index is PLANE_DEAD stops returning and every
+  // other probe comes back. At full rate and a TIMEOUT of 1,000 units, 265 dead probes are sent within a timeout
+  // and up to about 460 are outstanding until the scanner charges them, more than one slot bank holds and under
+  // half the pool.
+  localparam int       PLANE_DEAD = 3;
+  localparam bit [7:0] PLANE_DESTINATION = 8'h12;
+  localparam int       PLANE_WARMUP = 256;
+  localparam int       PLANE_SAMPLE = 1024;
+  localparam int       PLANE_FULL = 240;           // dead probes in a bank that count as full of them
+  localparam int       PLANE_ROOM = 256;           // free slots that the other banks must show meanwhile
+  localparam int       PLANE_SPREAD = 128;         // dead probes within the timeout from which their spread is judged
+
+  typedef struct {
+    longint sent;
+    int     bank;
+  } plane_probe_t;
+
+  int           plane_timeout = 1000;             // 4 us
+  int           plane_timeouts = 2;               // run after the plane fails, in timeouts
+  int           plane_bits = 4;
+  int           plane_gap = 0;
+  int           plane_loss = 0;                   // percent of live probes that get no return
+  string        plane_dead = "index";
+  bit           plane_watch = 0;
+  longint       plane_young_cycles = 1;
+  longint       plane_dead_sent [1024];           // edge that took the dead probe a slot holds, -1 for none
+  plane_probe_t plane_young [$];
+  int           plane_dead_in_bank [4];
+  int           plane_young_in_bank [4];
+  int           plane_fullest = 0;
+  int           plane_fullest_bank = 0;
+  int           plane_young_total = 0;
+  int           plane_worst_share = 0;            // largest share of one bank, in thousandths
+  int           plane_worst_bank = 0;
+  longint       plane_full_cycles = 0;
+  longint       plane_dead_total = 0;
+
+  function automatic bit plane_path_dead(int path);
+    int mask;
+    mask = (1 << plane_bits) - 1;
+    return (path & mask) == (PLANE_DEAD & mask);
+  endfunction
+
+  function automatic bit plane_bank_full();
+    for (int b = 0; b < 4; b++) begin
+      int others;
+      others = 0;
+      for (int o = 0; o < 4; o++) if (o != b) others += model.outstanding_in_bank[o];
+      if (plane_dead_in_bank[b] >= PLANE_FULL && others <= 768 - PLANE_ROOM) return 1;
+    end
+    return 0;
+  endfunction
+
+  // A slot is given again only after it has been charged, so a dead probe counts in its slot bank until its slot
+  // comes back in a descriptor. That count is an upper bound, and the dead probes sent within the timeout are a
+  // lower one. A bank with a free slot is never passed over for more than 16 descriptors, so a bank whose count
+  // reaches PLANE_FULL is full. It holds a few live probes still, taken into the slots that their returns free.
+  // The other banks must show a bank's worth of free slots, so that a pool filling as a whole does not count.
+  always @(negedge clk)
+    if (plane_watch) begin
+      while (plane_young.size() != 0 && cycle + 1 - plane_young[0].sent >= plane_young_cycles) begin
+        plane_young_in_bank[plane_young.pop_front().bank]--;
+        plane_young_total--;
+      end
+
+      if (descriptor_valid === 1'b1 && descriptor_ready === 1'b1) begin
+        int slot;
+        slot = int'(descriptor_data[37:28]);
+        if (plane_dead_sent[slot] >= 0) plane_dead_in_bank[slot % 4]--;
+        plane_dead_sent[slot] = -1;
+        if (dead_path[path_of(descriptor_data[63:0])] || held_slot_banks[slot % 4]) begin
+          plane_dead_sent[slot] = cycle + 1;
+          plane_dead_in_bank[slot % 4]++;
+          plane_young_in_bank[slot % 4]++;
+          plane_young_total++;
+          plane_young.push_back('{sent: cycle + 1, bank: slot % 4});
+          plane_dead_total++;
+        end
+      end
+
+      for (int b = 0; b < 4; b++) begin
+        if (plane_young_in_bank[b] > plane_fullest) begin
+          plane_fullest = plane_young_in_bank[b];
+          plane_fullest_bank = b;
+        end
+        if (plane_young_total >= PLANE_SPREAD && plane_young_in_bank[b] * 1000 / plane_young_total > plane_worst_share) begin
+          plane_worst_share = plane_young_in_bank[b] * 1000 / plane_young_total;
+          plane_worst_bank = b;
+        end
+      end
+      if (plane_bank_full()) plane_full_cycles++;
+    end
+
+  task automatic plane_sample(longint since, longint probes, bit [31:0] dropped, bit [31:0] timeouts);
+    note($sformatf("plane_failure: +%5d dead by bank %3d..%3d %3d..%3d %3d..%3d %3d..%3d, free %3d %3d %3d %3d, timeouts %0d, probes %4d, dropped %0d",
+                   cycle - since, plane_young_in_bank[0], plane_dead_in_bank[0], plane_young_in_bank[1],
+                   plane_dead_in_bank[1], plane_young_in_bank[2], plane_dead_in_bank[2], plane_young_in_bank[3],
+                   plane_dead_in_bank[3], 256 - model.outstanding_in_bank[0], 256 - model.outstanding_in_bank[1],
+                   256 - model.outstanding_in_bank[2], 256 - model.outstanding_in_bank[3], timeouts, probes, dropped));
+  endtask
+
+  // Runs on an engine that has been started. The returns that the lanes drop are judged by returns_dropped alone,
+  // which the probes that the bench leaves unanswered do not touch.
+  task automatic plane_failure_step();
+    longint    set_in;
+    longint    finish;
+    longint    probes_start;
+    longint    probes_mark;
+    longint    window;
+    bit [31:0] dropped_start;
+    bit [31:0] dropped_failed;
+    bit [31:0] dropped;
+    bit [31:0] timeouts;
+    bit [63:0] up_before [$];
+    bit [63:0] up_after [$];
+    int        live_cleared;
+    void'($value$plusargs("plane_timeout=%d", plane_timeout));
+    void'($value$plusargs("plane_timeouts=%d", plane_timeouts));
+    void'($value$plusargs("plane_bits=%d", plane_bits));
+    void'($value$plusargs("plane_gap=%d", plane_gap));
+    void'($value$plusargs("plane_loss=%d", plane_loss));
+    void'($value$plusargs("plane_dead=%s", plane_dead));
+    if (!(plane_dead inside {"index", "bank", "destination", "random"}) || plane_bits < 1 || plane_bits > 4)
+      fail($sformatf("plane_failure: no dead set %s with %0d bits", plane_dead, plane_bits));
+
+    write_register(TIMEOUT, plane_timeout);
+    delay_min = 40;
+    delay_max = 90;
+    hold_rule = 0;
+    held_slot_banks = '0;
+    return_percent = 100 - plane_loss;
+    plane_young_cycles = cycles_for_units(plane_timeout);
+    for (int s = 0; s < 1024; s++) plane_dead_sent[s] = -1;
+    for (int b = 0; b < 4; b++) begin
+      plane_dead_in_bank[b] = 0;
+      plane_young_in_bank[b] = 0;
+    end
+    plane_young.delete();
+    plane_young_total = 0;
+    plane_fullest = 0;
+    plane_worst_share = 0;
+    plane_full_cycles = 0;
+    plane_dead_total = 0;
+    read_bitmap_words(0, 0, 64, up_before);
+    read_counter(RETURNS_DROPPED, dropped_start);
+    plane_watch = 1;
+    enable_probes(plane_gap);
+    wait_cycles(PLANE_WARMUP);
+    read_counter(RETURNS_DROPPED, dropped_failed);
+
+    // the plane fails
+    case (plane_dead)
+      "bank": held_slot_banks[PLANE_DEAD] = 1'b1;
+      "destination": for (int i = 0; i < 16; i++) dead_path[{PLANE_DESTINATION, i[3:0]}] = 1;
+      "random": begin
+        int order [4096];
+        for (int p = 0; p < 4096; p++) order[p] = p;
+        for (int i = 4095; i > 0; i--) begin
+          int j;
+          int swap;
+          j = random_range(0, i);
+          swap = order[i];
+          order[i] = order[j];
+          order[j] = swap;
+        end
+        for (int i = 0; i < 1024; i++) dead_path[order[i]] = 1;
+      end
+      default: for (int p = 0; p < 4096; p++) dead_path[p] = plane_path_dead(p);
+    endcase
+    set_in = cycle;
+    finish = set_in + plane_timeouts * plane_young_cycles;
+    probes_start = accepted_total;
+    probes_mark = accepted_total;
+    while (cycle < finish) begin
+      wait_cycles(finish - cycle < PLANE_SAMPLE ? finish - cycle : PLANE_SAMPLE);
+      read_counter(RETURNS_DROPPED, dropped);
+      read_counter(TIMEOUTS, timeouts);
+      plane_sample(set_in, accepted_total - probes_mark, dropped - dropped_start, timeouts);
+      probes_mark = accepted_total;
+    end
+    window = cycle - set_in;
+    $display("FIGURE plane_failure_probes_per_kcycle %0d", ((accepted_total - probes_start) * 1000 + window / 2) / window);
+
+    // live paths stay up
+    read_bitmap_words(0, 0, 64, up_after);
+    live_cleared = 0;
+    foreach (up_after[w])
+      for (int b = 0; b < 64; b++)
+        if (!dead_path[w * 64 + b] && up_before[w][b] === 1'b1 && up_after[w][b] !== 1'b1) live_cleared++;
+
+    note($sformatf("plane_failure: %0d cycles, timeout %0d units (%0d cycles), dead set %s, %0d dead probes sent, fullest bank %0d with %0d dead probes sent within the timeout, largest share %0d.%01d%% (bank %0d), %0d cycles with a bank holding only dead probes, dropped %0d, live paths cleared %0d",
+                   window, plane_timeout, plane_young_cycles, plane_dead, plane_dead_total, plane_fullest_bank,
+                   plane_fullest, plane_worst_share / 10, plane_worst_share % 10, plane_worst_bank, plane_full_cycles,
+                   dropped - dropped_start, live_cleared));
+    if (dropped != dropped_start)
+      fail($sformatf("plane_failure: %0d returns of live paths dropped by the lanes, %0d of them before the plane failed",
+                     dropped - dropped_start, dropped_failed - dropped_start));
+    // Spread over four banks, each holds a quarter of them on average.
+    if (plane_worst_share > 500 && plane_dead != "bank")
+      fail($sformatf("plane_failure: slot bank %0d held %0d.%01d%% of the dead probes sent within the timeout",
+                     plane_worst_bank, plane_worst_share / 10, plane_worst_share % 10));
+    if (plane_full_cycles != 0 && plane_dead != "bank")
+      fail($sformatf("plane_failure: a slot bank held only dead probes while the others had free slots, for %0d cycles",
+                     plane_full_cycles));
+    if (live_cleared != 0 && plane_loss == 0)
+      fail($sformatf("plane_failure: %0d live paths cleared from the bitmap", live_cleared));
+
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    plane_watch = 0;
+    held_slot_banks = '0;
+    held.delete();
+    return_percent = 100;
+    for (int p = 0; p < 4096; p++) dead_path[p] = 0;
+  endtask
+
+  // A short timeout at the start keeps the quiet period after the reset short.
+  task automatic test_plane_failure();
+    start_up(100);
+    configure_identity(16'hF1A7, 4'd4);
+    plane_failure_step();
+  endtask
+
   // ===================================================================================================
   // RUN
   // ===================================================================================================
@@ -2584,6 +3046,7 @@
       "both_resets": test_both_resets();
       "backpressure": test_backpressure();
       "random": test_random();
+      "plane_failure": test_plane_failure();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
