--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -128,6 +128,8 @@
   longint   nic_start = 0;
   pte_model model;
   string    test_name;
+  string    then_name;                  // a second test in the same run
+  int       tests_to_run = 1;
   int       seed;
   bit       trace;
   int       bench_errors;
@@ -144,6 +146,11 @@
     return random_state[31:0] ^ random_state[63:32];
   endfunction
 
+  function automatic void reseed(int value);
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
+    void'(random32());
+  endfunction
+
   function automatic int random_range(int low, int high);
     if (high <= low) return low;
     return low + int'(random32() % unsigned'(high - low + 1));
@@ -239,14 +246,16 @@
   int  foreign_percent = 0;
   int  corrupt_percent = 0;
   bit  hold_all = 0;
-  int  hold_rule = 0;               // 2 record banks 5 and 6, 3 record bank 5, 4 record bank 0
+  int  hold_rule = 0;               // 2 record banks 5 and 6, 3 record bank 5, 4 record bank 0, 5 race paths
+  bit  race_path [4096];
   bit [3:0] held_slot_banks = '0;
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
@@ -310,7 +319,7 @@
 
     if (hold_all || held_slot_banks[descriptor[29:28]] ||
         (hold_rule == 2 && (path[2:0] == 3'd5 || path[2:0] == 3'd6)) || (hold_rule == 3 && path[2:0] == 3'd5) ||
-        (hold_rule == 4 && path[2:0] == 3'd0)) begin
+        (hold_rule == 4 && path[2:0] == 3'd0) || (hold_rule == 5 && race_path[path])) begin
       item.due = cycle;
       item.data = echo;
       item.epoch = model.epoch;
@@ -367,6 +376,7 @@
     case (ready_mode)
       0: descriptor_ready <= 1;
       1: descriptor_ready <= descriptor_ready ? !chance(ready_dip_percent) : 1'b1;
+      3: descriptor_ready <= ready_edges.exists(cycle + 1);
       default: descriptor_ready <= ready_forced;
     endcase
   end
@@ -1063,6 +1073,8 @@
         if (lane_queue[l][i].due < cycle + 2 + i * spacing) lane_queue[l][i].due = cycle + 2 + i * spacing;
   endfunction
 
+  localparam int SWEEP_BOUND = 21568;  // cycles from a probe's timeout to its charge
+
   // Stops probing, delivers every planned return and waits until every probe has been charged
   task automatic quiesce(string label);
     bit [31:0] updated;
@@ -1079,7 +1091,8 @@
     while (queued_returns() != 0 && cycle - start < 100000) @(posedge clk);
     if (queued_returns() != 0) fail($sformatf("%s: returns still queued", label));
     wait_cycles(64);
-    limit = cycles_for_units(model.timeout) + 20000;   // and one scanner sweep, 16,384 cycles at any period
+    // Return matching: a probe with no good return is charged "at most 21,568 cycles after" its timeout
+    limit = cycles_for_units(model.timeout) + SWEEP_BOUND;
     start = cycle;
     forever begin
       read_counter(RECORDS_UPDATED, updated);
@@ -1172,7 +1185,7 @@
     axi_abort = 0;
   endtask
 
-  task automatic start_up(int timeout_units);
+  task automatic release_resets(int timeout_units);
     rst_n = 0;
     axi_rst_n = 0;
     wait_cycles(12);
@@ -1190,6 +1203,10 @@
     update_quiet_bound();
     expect_register(ID_ADDRESS, ID_VALUE, 32'hffffffff, "identity");
     write_register(TIMEOUT, timeout_units);
+  endtask
+
+  task automatic start_up(int timeout_units);
+    release_resets(timeout_units);
     wait_core_ready("start");
   endtask
 
@@ -1405,6 +1422,126 @@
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
@@ -1458,6 +1595,105 @@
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
@@ -1557,9 +1793,19 @@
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
@@ -1908,6 +2154,9 @@
     end
 
     lane_wait_bound();
+
+    // one plane of the fabric fails
+    plane_failure_step();
   endtask
 
   // One lane floods record bank 0 at one return a cycle, twice what a run on one bank takes, while the
@@ -2481,7 +2730,8 @@
     while (cycle < expiry - 2000) wait_cycles(expiry - 2000 - cycle < 10000 ? expiry - 2000 - cycle : 10000);
     read_counter(TIMEOUTS, value);
     if (value != 0) fail($sformatf("largest_timeout_charged: %0d timeouts before the dead probe expired", value));
-    while (cycle < expiry + 16384 + 4000) wait_cycles(4000);
+    // Return matching: the dead probe is charged at most 21,568 cycles after its timeout
+    while (cycle < expiry + SWEEP_BOUND) wait_cycles(expiry + SWEEP_BOUND - cycle < 4000 ? expiry + SWEEP_BOUND - cycle : 4000);
     read_counter(TIMEOUTS, value);
     if (value != 1)
       fail($sformatf("largest_timeout_charged: %0d timeouts %0d cycles after the dead probe expired, expected 1", value,
@@ -2542,6 +2792,668 @@
     return_percent = 100;
   endtask
 
+  // PLANE FAILURE
+  // By default one plane of sixteen fails: every path whose entropy index is PLANE_DEAD stops returning and every
+  // other probe comes back. At full rate and a TIMEOUT of 1,000 units, 265 dead probes are sent within a timeout
+  // and up to about 460 are outstanding until the scanner charges them, more than one slot bank holds and under
+  // half the pool. The live probes come back 40 to 90 cycles after they were taken, each on its path's own lane,
+  // unless +plane_delay_min, +plane_delay_max and +plane_lane_random=1 ask otherwise.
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
+  int           plane_delay_min = 40;             // round trip of a live probe, cycles
+  int           plane_delay_max = 90;
+  int           plane_lane_random = 0;            // 1 for a random lane a return, else the path's own lane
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
+    void'($value$plusargs("plane_delay_min=%d", plane_delay_min));
+    void'($value$plusargs("plane_delay_max=%d", plane_delay_max));
+    void'($value$plusargs("plane_lane_random=%d", plane_lane_random));
+    if (!(plane_dead inside {"index", "bank", "destination", "random"}) || plane_bits < 1 || plane_bits > 4)
+      fail($sformatf("plane_failure: no dead set %s with %0d bits", plane_dead, plane_bits));
+
+    write_register(TIMEOUT, plane_timeout);
+    delay_min = plane_delay_min;
+    delay_max = plane_delay_max;
+    lane_random = plane_lane_random != 0;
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
+    lane_random = 0;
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
+  // HEALTH RATE
+  // One return a cycle once every path's good streak has passed the restore threshold, so that every good
+  // return asks the health unit for a restore that changes nothing. By default every probe comes back on its
+  // path's own lane 1 to 400 cycles after it was taken, with TIMEOUT 1,000 units and returns_dropped read every
+  // 5,000 to 10,000 cycles. test=lane_rate brings each probe back on a lane drawn at random instead, so that
+  // returns for busy slot banks can crowd one lane, with TIMEOUT 400 units and returns_dropped read every
+  // 10,000 cycles. A lane meets such a crowd only now and then, so lane_rate runs LANE_RATE_CYCLES cycles of
+  // traffic. No return may be dropped in either test.
+  // Plusargs set each part alone: +rate_lane_random=1, +rate_timeout (units), +rate_read_period (cycles) and
+  // +rate_cycles, of which the cycles from RATE_SETTLE on are judged for the filtered rate. +rate_quiet=1 sets
+  // a good streak threshold of 15, so that no good return asks for a restore. +rate_seed draws the traffic
+  // from a seed of its own, apart from a test before it in the same run. +rate_plane=N kills every path of
+  // entropy index N and brings every other probe back after one fixed round trip (+rate_round_trip, else 60
+  // to 250 cycles drawn from the seed). The filtered rate is judged only with every path up. With a dead
+  // plane the scanner charges the dead probes in batches, so a window of fixed length sees up to two fewer
+  // events per 1,000 cycles with nothing dropped.
+  localparam int RATE_TIMEOUT = 1000;                  // units
+  localparam int RATE_SETTLE = 4 * 4096 + 400;         // every path has had four good returns
+  localparam int RATE_WINDOW = 20000;
+  localparam int RATE_SETTLE_EVERY = 1000;             // cycles between two settles of the model
+  localparam int LANE_RATE_TIMEOUT = 400;              // units
+  localparam int LANE_RATE_CYCLES = 200000;
+  localparam int LANE_RATE_READ_PERIOD = 10000;        // cycles between two reads of returns_dropped
+
+  // Counter read whose count stands for the cycle halfway between request and response
+  task automatic read_counter_at(int index, output bit [31:0] value, output longint at);
+    longint asked;
+    asked = cycle;
+    read_counter(index, value);
+    at = (asked + cycle) / 2;
+  endtask
+
+  task automatic test_health_rate();
+    int        plane;
+    int        round_trip;
+    int        traffic;
+    longint    start;
+    longint    window_start;
+    longint    window_end;
+    longint    next_read;
+    longint    next_settle;
+    longint    filtered;
+    longint    rate;
+    longint    dead_sent;
+    int        dead_down;
+    int        live_down;
+    bit        window_open;
+    bit        early_read;
+    bit [31:0] early_dropped;
+    bit [31:0] updated_start;
+    bit [31:0] updated_end;
+    bit [31:0] dropped;
+    bit [31:0] value [COUNTERS];
+    bit [63:0] words [$];
+    string     traffic_text;
+    int        lane_choice;
+    int        quiet;
+    int        timeout;
+    int        read_period;
+    int        rate_seed;
+    bit        lanes;
+
+    lanes = test_name == "lane_rate";
+    if ($value$plusargs("rate_seed=%d", rate_seed)) reseed(rate_seed);
+    plane = -1;
+    round_trip = 0;
+    traffic = lanes ? LANE_RATE_CYCLES : RATE_SETTLE + RATE_WINDOW;
+    lane_choice = lanes;
+    quiet = 0;
+    timeout = lanes ? LANE_RATE_TIMEOUT : RATE_TIMEOUT;
+    read_period = lanes ? LANE_RATE_READ_PERIOD : 0;
+    void'($value$plusargs("rate_lane_random=%d", lane_choice));
+    void'($value$plusargs("rate_quiet=%d", quiet));
+    void'($value$plusargs("rate_plane=%d", plane));
+    if (plane >= 0) round_trip = random_range(60, 250);
+    void'($value$plusargs("rate_round_trip=%d", round_trip));
+    void'($value$plusargs("rate_cycles=%d", traffic));
+    void'($value$plusargs("rate_timeout=%d", timeout));
+    void'($value$plusargs("rate_read_period=%d", read_period));
+    if (plane > 15 || traffic < RATE_SETTLE + 1000)
+      fail($sformatf("health_rate: no case for plane %0d and %0d cycles of traffic", plane, traffic));
+    watchdog_cycles = cycle + traffic + 150000;
+
+    // every entropy word is written during the quiet period, before probing starts
+    release_resets(timeout);
+    program_entropy_range(0, 256);
+    wait_core_ready("start");
+    // +rate_quiet=1: a good streak threshold of 15 never restores, so no good return makes a request
+    if (quiet != 0) write_register(HEALTH, {16'd0, 4'd15, 4'd3, 8'd26});
+    for (int p = 0; p < 4096; p++) begin
+      dead_path[p] = plane >= 0 && p % 16 == plane;
+      path_probes[p] = 0;
+    end
+    lane_random = lane_choice != 0;
+    quantum = 1;
+    delay_min = round_trip > 0 ? round_trip : 1;
+    delay_max = round_trip > 0 ? round_trip : 400;
+    traffic_text = plane >= 0 ? $sformatf("entropy index %0d dead, round trip %0d cycles", plane, round_trip)
+                              : "every path up, round trips of 1 to 400 cycles";
+    traffic_text = {traffic_text, lane_random ? ", random lanes" : ", own lanes", quiet != 0 ? ", no restore" : ""};
+    if (timeout != RATE_TIMEOUT) traffic_text = {traffic_text, $sformatf(", TIMEOUT %0d", timeout)};
+    bitmap_background = 1;
+    bitmap_background_percent = 30;
+    enable_probes(0);
+
+    start = cycle;
+    window_start = start + RATE_SETTLE;
+    window_end = start + traffic;
+    window_open = 0;
+    early_read = 0;
+    early_dropped = 0;
+    next_read = start + (read_period > 0 ? read_period : random_range(5000, 10000));
+    next_settle = start + RATE_SETTLE_EVERY;
+    updated_start = 0;
+    while (cycle < window_end) begin
+      @(posedge clk);
+      // Each path comes back once in a lap of 4,096 probes, so the events that a settle orders are
+      // thousands of cycles apart, and the model never has to try their orders across the lanes.
+      if (cycle >= next_settle) begin
+        model.settle_all();
+        next_settle = cycle + RATE_SETTLE_EVERY;
+      end
+      // No path has a streak of four before the walk's fourth lap, so no restore is asked before then
+      if (!early_read && cycle >= start + 3 * 4096) begin
+        read_counter(RETURNS_DROPPED, early_dropped);
+        early_read = 1;
+      end
+      if (!window_open && cycle >= window_start) begin
+        read_counter_at(RECORDS_UPDATED, updated_start, window_start);
+        window_open = 1;
+      end
+      if (cycle >= next_read) begin
+        read_counter(RETURNS_DROPPED, dropped);
+        note($sformatf("health_rate: +%0d cycles, %0d returns dropped", cycle - start, dropped));
+        next_read = read_period > 0 ? next_read + read_period : cycle + random_range(5000, 10000);
+      end
+    end
+    read_counter_at(RECORDS_UPDATED, updated_end, window_end);
+    filtered = longint'(updated_end - updated_start);
+    rate = (filtered * 1000 + (window_end - window_start) / 2) / (window_end - window_start);
+
+    bitmap_background = 0;
+    quiesce("health_rate");
+    for (int k = 0; k < COUNTERS; k++) read_counter(k, value[k]);
+    dead_sent = 0;
+    for (int p = 0; p < 4096; p++) if (dead_path[p]) dead_sent += path_probes[p];
+    read_bitmap_words(0, 0, 64, words);
+    dead_down = 0;
+    live_down = 0;
+    foreach (words[w])
+      for (int b = 0; b < 64; b++)
+        if (words[w][b] !== 1'b1) begin
+          if (dead_path[64 * w + b]) dead_down++;
+          else live_down++;
+        end
+
+    note($sformatf("health_rate: %s, %0d cycles of traffic, window %0d cycles, filtered %0d, filtered_per_kcycle %0d, dropped %0d (%0d before the fourth lap), timeouts %0d for %0d dead probes, clears %0d, restores %0d, refused %0d, dead paths down %0d, live paths down %0d",
+                   traffic_text, traffic, window_end - window_start, filtered, rate, value[RETURNS_DROPPED], early_dropped,
+                   value[TIMEOUTS], dead_sent, value[HEALTH_CLEARS], value[HEALTH_RESTORES], value[HEALTH_REFUSED],
+                   dead_down, live_down));
+    if (value[RETURNS_DROPPED] != 0)
+      fail($sformatf("health_rate: %0d returns of live paths dropped, %0d of them before the fourth lap (%s)",
+                     value[RETURNS_DROPPED], early_dropped, traffic_text));
+    if (rate < 999 && plane < 0)
+      fail($sformatf("health_rate: %0d filtered per 1,000 cycles over the last %0d cycles, at least 999 (%s)", rate,
+                     window_end - window_start, traffic_text));
+    if (value[TIMEOUTS] != dead_sent)
+      fail($sformatf("health_rate: %0d timeouts for %0d probes of dead paths, so live probes were charged (%s)",
+                     value[TIMEOUTS], dead_sent, traffic_text));
+    if (live_down != 0 || value[HEALTH_RESTORES] != 0 || value[HEALTH_CLEARS] != dead_down)
+      fail($sformatf("health_rate: %0d clears and %0d restores for %0d dead paths down, %0d live paths down (%s)",
+                     value[HEALTH_CLEARS], value[HEALTH_RESTORES], dead_down, live_down, traffic_text));
+    full_check("health_rate", 64);
+    for (int p = 0; p < 4096; p++) dead_path[p] = 0;
+    lane_random = 0;
+  endtask
+
+  // FILTER WRITE DURING AN UPDATE
+  // FILTER goes from rtt_shift 0 to 7 while a good return of a race path is on its way to its filter. The update
+  // may take the old or the new shift, but one of them for the whole of srtt'. The write is swept over the cycles
+  // around the return's arrival, one path a step: path 10 and the paths after it in the walk. Each path first has
+  // one good return of 22 units, then its return at the race: 504 units for path 10, and more for the others,
+  // whose arrivals follow RACE_SPACING cycles apart. The write starts 4 cycles later against the arrival every
+  // fourth path, and the arrivals of each group of four fall on four successive phases of the clocks, so that
+  // the write response lands on every cycle from about 8 before the arrival to 23 after it. Probing has stopped
+  // by then and nothing else is in flight, so the model is not told of the write and the records are judged here.
+  localparam int RACE_PATHS = 32;
+  localparam int RACE_FIRST = 10;
+  localparam int RACE_SPACING = 128;                   // cycles between two arrivals at the race
+  localparam int RACE_FIRST_RTT = 22;                  // units
+  localparam int RACE_RTT = 504;
+
+  // First cycle from now on in which a return of the slot in data, presented in the next cycle, has a sample of
+  // units, or -1 once that is past
+  function automatic longint race_arrival(bit [63:0] data, int units);
+    longint due;
+    bit [15:0] elapsed;
+    due = cycle + 1;
+    forever begin
+      elapsed = nic_at(due)[17:2] - model.slot_send[data[37:28]];
+      if (elapsed == units[15:0]) return due;
+      if (elapsed > units[15:0] && elapsed < 16'h8000) return -1;
+      due++;
+    end
+  endfunction
+
+  task automatic wait_records_settled(string label);
+    bit [31:0] updated;
+    longint start;
+    start = cycle;
+    forever begin
+      read_counter(RECORDS_UPDATED, updated);
+      if (updated == model.fixed_count[RECORDS_UPDATED][31:0]) break;
+      if (cycle - start > 2000) begin
+        fail($sformatf("%s: records_updated %0d, expected %0d", label, updated, model.fixed_count[RECORDS_UPDATED]));
+        break;
+      end
+    end
+  endtask
+
+  task automatic test_filter_shift_race();
+    return_item_t second [RACE_PATHS];
+    longint    arrival [RACE_PATHS];           // edge that takes the return at the race
+    longint    response [RACE_PATHS];          // edge that takes the write response of FILTER = 0x007
+    bit [31:0] first_record [RACE_PATHS];
+    bit [13:0] sample [RACE_PATHS];
+    int        first_offset;
+    int        taken;
+    int        legal;
+    longint    start;
+    longint    due;
+    bit        ok;
+
+    first_offset = -13;
+    void'($value$plusargs("race_offset=%d", first_offset));
+    start_up(100);
+    configure_identity(16'h5EF7, 4'd3);
+    write_register(TIMEOUT, 2500);
+    set_filter(0, 0, 0);
+    delay_min = 40;
+    delay_max = 90;
+    for (int k = 0; k < RACE_PATHS; k++) race_path[RACE_FIRST + k] = 1;
+    hold_rule = 5;
+    enable_probes(0);
+
+    // first returns, 22 units each
+    taken = 0;
+    start = cycle;
+    while (taken < RACE_PATHS && cycle - start < 2000) begin
+      @(posedge clk);
+      while (held.size() != 0) begin
+        return_item_t item;
+        item = held.pop_front();
+        due = race_arrival(item.data, RACE_FIRST_RTT);
+        schedule_return(item.lane, due, item.data, 0, item.epoch);
+        taken++;
+      end
+    end
+    wait_cycles(1000);
+    for (int k = 0; k < RACE_PATHS; k++) check_record(RACE_FIRST + k, "filter_shift_race first return");
+
+    // the next lap's descriptors of the race paths are held, and probing stops after them
+    taken = 0;
+    start = cycle;
+    while (taken < RACE_PATHS && cycle - start < 6000) begin
+      @(posedge clk);
+      while (held.size() != 0 && taken < RACE_PATHS) begin
+        second[taken] = held.pop_front();
+        taken++;
+      end
+    end
+    if (taken < RACE_PATHS) fail($sformatf("filter_shift_race: only %0d race paths probed again", taken));
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    hold_rule = 0;
+    start = cycle;
+    while (queued_returns() != 0 && cycle - start < 1000) @(posedge clk);
+    wait_records_settled("filter_shift_race before the race");
+    for (int k = 0; k < RACE_PATHS; k++) begin
+      if (!model.record_is_known(RACE_FIRST + k)) fail($sformatf("filter_shift_race: record of path %03h undecided", RACE_FIRST + k));
+      first_record[k] = model.only_record(RACE_FIRST + k);
+    end
+
+    // arrivals: path 10 at 504 units, the others RACE_SPACING cycles and one phase apart
+    due = race_arrival(second[0].data, RACE_RTT);
+    if (due < 0 || due < cycle + 2 * RACE_SPACING)
+      fail($sformatf("filter_shift_race: too late for a sample of %0d units of path %03h", RACE_RTT, RACE_FIRST));
+    for (int k = 0; k < RACE_PATHS; k++) begin
+      arrival[k] = due + 1 + RACE_SPACING * k + k % 4;
+      schedule_return(k % 4, arrival[k] - 1, second[k].data, 0, second[k].epoch);
+    end
+
+    // one FILTER write a path
+    for (int k = 0; k < RACE_PATHS; k++) begin
+      int path;
+      longint write_start;
+      path = RACE_FIRST + k;
+      write_start = arrival[k] + first_offset + 4 * (k / 4);
+      if (cycle >= write_start) begin
+        fail($sformatf("filter_shift_race: path %03h, the write could not start %0d cycles from the arrival", path,
+                       write_start - arrival[k]));
+        break;
+      end
+      while (cycle < write_start) @(posedge clk);
+      axi_write(FILTER, 32'h0000_0007, ok);
+      response[k] = cycle;
+      if (!ok) fail("filter_shift_race: FILTER write failed");
+      while (cycle <= arrival[k]) @(posedge clk);
+      if (model.pending[path].size() != 1 || model.pending[path][0].kind != GOOD)
+        fail($sformatf("filter_shift_race: return of path %03h not taken as one good return", path));
+      else
+        sample[k] = model.pending[path][0].rtt;
+      wait_records_settled("filter_shift_race");
+      axi_write(FILTER, 32'h0000_0000, ok);
+      if (!ok) fail("filter_shift_race: FILTER write failed");
+    end
+
+    // Legal records. A return that arrives after the write response is filtered with the new shift only.
+    legal = 0;
+    for (int k = 0; k < RACE_PATHS; k++) begin
+      int        path;
+      int        request;
+      bit [31:0] value;
+      bit [31:0] old_record;
+      bit [31:0] new_record;
+      bit        allowed;
+      path = RACE_FIRST + k;
+      old_record = filter_update(first_record[k], 0, sample[k], 3'd0, 3'd0, 3'd0, 8'd26, 4'd3, 4'd4, request);
+      new_record = filter_update(first_record[k], 0, sample[k], 3'd7, 3'd0, 3'd0, 8'd26, 4'd3, 4'd4, request);
+      read_record(path, value);
+      allowed = value == new_record || (value == old_record && response[k] >= arrival[k]);
+      note($sformatf("filter_shift_race: path %03h, srtt %0d, sample %0d units, write response %0d cycles from the arrival, record %s, %s",
+                     path, first_record[k][13:0], sample[k], response[k] - arrival[k], record_text(value),
+                     allowed ? "legal" : "not legal"));
+      if (allowed) legal++;
+      else if (response[k] >= arrival[k])
+        fail($sformatf("filter_shift_race: path %03h reads srtt %0d after srtt %0d and a sample of %0d units met a FILTER write (response %0d cycles from the arrival), expected %0d (old rtt_shift) or %0d (new), record %s",
+                       path, value[13:0], first_record[k][13:0], sample[k], response[k] - arrival[k], old_record[13:0],
+                       new_record[13:0], record_text(value)));
+      else
+        fail($sformatf("filter_shift_race: path %03h reads srtt %0d after srtt %0d and a sample of %0d units that arrived %0d cycles after the FILTER write response, expected %0d (new rtt_shift), record %s",
+                       path, value[13:0], first_record[k][13:0], sample[k], arrival[k] - response[k], new_record[13:0],
+                       record_text(value)));
+      // the model, never told of the write, takes the record read
+      void'(model.record_is_known(path));
+      model.candidates[path].delete();
+      model.candidates[path].push_back('{record: value, mask: 1, good: 0, stale: 0, timeouts: 0, dropped: 0, clears: 0,
+                                         restores: 0});
+    end
+    note($sformatf("filter_shift_race: %0d of %0d records legal", legal, RACE_PATHS));
+    for (int k = 0; k < RACE_PATHS; k++) race_path[RACE_FIRST + k] = 0;
+    quiesce("filter_shift_race");
+    full_check("filter_shift_race", 16);
+  endtask
+
+  // ONE RUN, ONE OR TWO TESTS
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "burst": test_burst();
+      "ready_dips": test_ready_dips();
+      "slot_races": test_slot_races();
+      "health": begin
+        test_health();
+        test_loss_rule_off(0);
+      end
+      "loss_rule_off": test_loss_rule_off();
+      "same_bank": test_same_bank();
+      "axi_phase": test_axi_phase();
+      "core_reset": test_core_reset();
+      "axi_reset": test_axi_reset();
+      "both_resets": test_both_resets();
+      "backpressure": test_backpressure();
+      "random": test_random();
+      "plane_failure": test_plane_failure();
+      "health_rate", "lane_rate": test_health_rate();
+      "filter_shift_race": test_filter_shift_race();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Traffic knobs as declared, for a second test in one run
+  function automatic void default_knobs();
+    return_percent = 100;
+    delay_min = 30;
+    delay_max = 110;
+    quantum = 1;
+    lane_random = 0;
+    duplicate_percent = 0;
+    duplicate_mode = 0;
+    foreign_percent = 0;
+    corrupt_percent = 0;
+    hold_all = 0;
+    hold_rule = 0;
+    held_slot_banks = '0;
+    lanes_paused = 0;
+    ready_mode = 0;
+    ready_dip_percent = 20;
+    ready_forced = 1;
+    bitmap_background = 0;
+    bitmap_background_percent = 30;
+    record_probe_cycles = 0;
+    axi_ready_mode = 0;
+    axi_skew = 0;
+    held.delete();
+    for (int p = 0; p < 4096; p++) begin
+      dead_path[p] = 0;
+      race_path[p] = 0;
+      path_probes[p] = 0;
+    end
+  endfunction
+
+  // Both resets fall a quarter period after an edge, and start_up of the next test releases them
+  task automatic restart();
+    @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 0;
+    axi_rst_n = 0;
+    axi_abort = 1;
+    clear_register_shadows();
+    core_in_reset = 1;
+    core_ready_seen = 0;
+    no_probe_until = 1 << 40;
+    probe_gap_expected = -1;
+    last_accept_cycle = 0;
+    accepted_total = 0;
+    default_knobs();
+  endtask
+
   // ===================================================================================================
   // RUN
   // ===================================================================================================
@@ -2553,8 +3465,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
-    void'(random32());
+    reseed(seed);
     model = new();
     for (int l = 0; l < 4; l++) begin
       return_valid[l] = 0;
@@ -2567,25 +3478,16 @@
     for (int p = 0; p < 4096; p++) dead_path[p] = 0;
     watchdog_cycles = test_name == "workload" ? 250000 : 200000;
 
-    case (test_name)
-      "workload": test_workload();
-      "burst": test_burst();
-      "ready_dips": test_ready_dips();
-      "slot_races": test_slot_races();
-      "health": begin
-        test_health();
-        test_loss_rule_off(0);
+    // one call site, because the simulator copies a task's body into every place that calls it
+    if ($value$plusargs("then=%s", then_name)) tests_to_run = 2;
+    for (int t = 0; t < tests_to_run; t++) begin
+      if (t == 1) begin
+        restart();
+        test_name = then_name;
+        watchdog_cycles = cycle + 200000;
       end
-      "loss_rule_off": test_loss_rule_off();
-      "same_bank": test_same_bank();
-      "axi_phase": test_axi_phase();
-      "core_reset": test_core_reset();
-      "axi_reset": test_axi_reset();
-      "both_resets": test_both_resets();
-      "backpressure": test_backpressure();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+      run_test(test_name);
+    end
 
     if (model.rotation_checked == 0 && test_name == "workload") fail("bank rotation was never checked");
     note($sformatf("bank_rotation: largest gap %0d allocations in %0d checked; issue rate judged in %0d cycles (every cycle), %0d (3 in 5), %0d (1 in 3), %0d (1 in 14, longest gap %0d)",
