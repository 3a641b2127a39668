--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -382,8 +382,13 @@
   int        rate_writes_open = 0;
   longint    issue_rule_start [1:3] = '{default: -1};   // since when at least that many slot banks have had free slots
   longint    issue_rule_cycles [1:3] = '{default: 0};
-  bit [4:0]  issue_history = '0;       // descriptor offered in the last five cycles, newest in bit 0
-  bit [4:0]  ready_history = '0;
+  bit [13:0] issue_history = '0;       // descriptor offered in the last 14 cycles, newest in bit 0
+  bit [13:0] ready_history = '0;
+  localparam int RETURN_QUIET = 272;   // cycles after a return within which its lane can still hold the bank
+  longint    last_return_edge [4] = '{default: -(1 << 20)};   // latest return presented for a slot of each bank
+  bit [4:0]  quiet_history = '0;       // no return for a roomy bank within RETURN_QUIET cycles
+  longint    issue_floor_cycles = 0;
+  int        issue_floor_gap = 0;      // longest run of cycles without a descriptor where 1 in 14 is judged
 
   // Monitors sample on the falling edge, where every port holds the value that the next rising edge takes.
   // edge_now numbers that rising edge.
@@ -399,6 +404,7 @@
         // both stamps are nic_time registered once at the pin, as seen in the cycle of the event
         outcome = model.present_return(l, return_data[l], nic_at(edge_now - 1), return_epoch_at_lane[l],
                                        return_may_drop_at_lane[l]);
+        last_return_edge[return_data[l][29:28]] = edge_now;
         if (trace) note($sformatf("lane %0d return %016h class %0d", l, return_data[l], outcome));
       end
 
@@ -439,16 +445,25 @@
     end
 
     // With probing on, no pacing gap and descriptor_ready high, three or four slot banks with free slots give a
-    // descriptor in every cycle, two give at least 3 in every 5 cycles and one at least 1 in every 3
+    // descriptor in every cycle, two give at least 3 in every 5 cycles and one at least 1 in every 3. Lane reads
+    // go ahead of the generator on two banks or one, so those two rates hold only while no return for a slot in
+    // the roomy banks came within RETURN_QUIET cycles, and 1 in every 14 cycles holds there always.
     begin
       int  roomy_banks;
       bit  rule_now;
+      bit  quiet_now;
       roomy_banks = 0;
-      for (int b = 0; b < 4; b++) if (model.sure_free[b] > GENERATOR_PLACES) roomy_banks++;
+      quiet_now = 1;
+      for (int b = 0; b < 4; b++)
+        if (model.sure_free[b] > GENERATOR_PLACES) begin
+          roomy_banks++;
+          if (edge_now - last_return_edge[b] < RETURN_QUIET) quiet_now = 0;
+        end
       rule_now = core_ready_seen && !core_in_reset && rate_writes_open == 0 && model.probe_enable &&
                  model.pacing_gap == 0;
-      issue_history = {issue_history[3:0], descriptor_valid === 1'b1};
-      ready_history = {ready_history[3:0], descriptor_ready === 1'b1};
+      issue_history = {issue_history[12:0], descriptor_valid === 1'b1};
+      ready_history = {ready_history[12:0], descriptor_ready === 1'b1};
+      quiet_history = {quiet_history[3:0], quiet_now};
       for (int level = 1; level <= 3; level++)
         if (!rule_now || roomy_banks < level) issue_rule_start[level] = -1;
         else if (issue_rule_start[level] < 0) issue_rule_start[level] = edge_now;
@@ -461,16 +476,16 @@
                        "issue_every_cycle");
         end
       end else if (issue_rule_start[2] >= 0 && edge_now - issue_rule_start[2] >= ISSUE_SETTLE + 4) begin
-        if (&ready_history) begin
+        if (&ready_history[4:0] && &quiet_history) begin
           issue_rule_cycles[2]++;
-          if ($countones(issue_history) < 3)
+          if ($countones(issue_history[4:0]) < 3)
             model.fail($sformatf("issue_three_in_five: %0d descriptors in 5 cycles with ready high, probing on, no pacing gap and free slots in %0d slot banks (%0d %0d %0d %0d)",
-                                 $countones(issue_history), roomy_banks, model.sure_free[0], model.sure_free[1],
+                                 $countones(issue_history[4:0]), roomy_banks, model.sure_free[0], model.sure_free[1],
                                  model.sure_free[2], model.sure_free[3]),
                        "issue_three_in_five");
         end
       end else if (issue_rule_start[1] >= 0 && edge_now - issue_rule_start[1] >= ISSUE_SETTLE + 2) begin
-        if (&ready_history[2:0]) begin
+        if (&ready_history[2:0] && &quiet_history[2:0]) begin
           issue_rule_cycles[1]++;
           if (issue_history[2:0] == 3'b000)
             model.fail($sformatf("issue_one_in_three: no descriptor in 3 cycles with ready high, probing on, no pacing gap and free slots in a slot bank (%0d %0d %0d %0d)",
@@ -478,6 +493,19 @@
                        "issue_one_in_three");
         end
       end
+      if (!(issue_rule_start[3] >= 0 && edge_now - issue_rule_start[3] >= ISSUE_SETTLE) && issue_rule_start[1] >= 0 &&
+          edge_now - issue_rule_start[1] >= ISSUE_SETTLE + 13 && &ready_history) begin
+        int gap;
+        issue_floor_cycles++;
+        gap = 0;
+        while (gap < 14 && !issue_history[gap]) gap++;
+        if (gap > issue_floor_gap) issue_floor_gap = gap;
+        if (gap == 14)
+          model.fail($sformatf("issue_one_in_fourteen: no descriptor in 14 cycles with ready high, probing on, no pacing gap and free slots in %0d slot banks (%0d %0d %0d %0d)",
+                               roomy_banks, model.sure_free[0], model.sure_free[1], model.sure_free[2],
+                               model.sure_free[3]),
+                     "issue_one_in_fourteen");
+      end
     end
 
     if (core_reset_reached && bitmap_ready !== 1'b0 &&
@@ -1412,7 +1440,7 @@
     wait_descriptors_idle();
     start = cycle;
     while (queued_returns() != 0 && cycle - start < 4000) @(posedge clk);
-    wait_cycles(64);
+    wait_cycles(RETURN_QUIET);
     hold_all = 1;
     enable_probes(0);
     wait_cycles(32);
@@ -1889,15 +1917,53 @@
   localparam int FLOOD_RETURNS = 140;
   localparam int SHARE_RETURNS = 32;
   localparam int SHARE_SPACING = 5;
+  localparam int TWO_BANK_CYCLES = 3000;
 
   task automatic lane_wait_bound();
     longint start;
-    // Probes go at half rate while record bank 0's returns are held. At full rate the held returns can take every
-    // slot of two slot banks, the generator then reads and writes the other two in every cycle, and lane reads of
-    // those banks wait until the lane queues drop returns.
+    longint probes;
+    bit [31:0] dropped_before;
+    bit [31:0] dropped;
+    // Probes go at full rate while record bank 0's returns are held. Every return of slot banks 0 and 2 is held as
+    // well, so that both banks fill, and for TWO_BANK_CYCLES the returns of every other path then meet the
+    // generator on the two banks left, where the lanes must still never drop one.
+    read_counter(RETURNS_DROPPED, dropped_before);
     hold_rule = 4;
-    enable_probes(1);
+    held_slot_banks = 4'b0101;
+    enable_probes(0);
     start = cycle;
+    while ((model.outstanding_in_bank[0] < 256 || model.outstanding_in_bank[2] < 256) && cycle - start < 8000)
+      @(posedge clk);
+    if (model.outstanding_in_bank[0] < 256 || model.outstanding_in_bank[2] < 256)
+      fail("lane_wait_bound: slot banks 0 and 2 never filled");
+    probes = accepted_total;
+    wait_cycles(TWO_BANK_CYCLES);
+    probes = accepted_total - probes;
+    read_counter(RETURNS_DROPPED, dropped);
+    note($sformatf("lane_wait_bound: %0d probes in %0d cycles with slot banks 0 and 2 full", probes, TWO_BANK_CYCLES));
+    if (dropped != dropped_before)
+      fail($sformatf("lane_wait_bound: %0d returns of live paths dropped with slot banks 0 and 2 full",
+                     dropped - dropped_before));
+    $display("FIGURE r16_probes_per_kcycle %0d", (probes * 1000 + TWO_BANK_CYCLES / 2) / TWO_BANK_CYCLES);
+
+    // The other record banks' returns of slot banks 0 and 2 go back before the fill goes on. Record bank 0's stay
+    // held in the order of the walk, which keeps a path's two returns 512 places apart for the floods below.
+    write_register(CONTROL, 0);
+    wait_descriptors_idle();
+    held_slot_banks = '0;
+    begin
+      longint due;
+      due = cycle + 2;
+      for (int i = 0; i < held.size(); i++)
+        if (held[i].data[10:8] != 3'd0) begin
+          schedule_return(held[i].lane, due, held[i].data, 0, held[i].epoch);
+          held.delete(i);
+          i--;
+          due += 2;
+        end
+      while (queued_returns() != 0 && cycle < due + 100) @(posedge clk);
+    end
+    enable_probes(0);
     while (held.size() < 4 * (FLOOD_RETURNS + SHARE_RETURNS) && model.outstanding < 1000 && cycle - start < 20000)
       @(posedge clk);
     write_register(CONTROL, 0);
@@ -2522,9 +2588,9 @@
     endcase
 
     if (model.rotation_checked == 0 && test_name == "workload") fail("bank rotation was never checked");
-    note($sformatf("bank_rotation: largest gap %0d allocations in %0d checked; issue rate judged in %0d cycles (every cycle), %0d (3 in 5), %0d (1 in 3)",
+    note($sformatf("bank_rotation: largest gap %0d allocations in %0d checked; issue rate judged in %0d cycles (every cycle), %0d (3 in 5), %0d (1 in 3), %0d (1 in 14, longest gap %0d)",
                    model.largest_gap, model.rotation_checked, issue_rule_cycles[3], issue_rule_cycles[2],
-                   issue_rule_cycles[1]));
+                   issue_rule_cycles[1], issue_floor_cycles, issue_floor_gap));
     note($sformatf("%0d descriptors accepted, %0d bitmap reads served", accepted_total, bitmap_served));
     foreach (model.repeats[check])
       if (model.repeats[check] > 3) note($sformatf("check %s failed %0d times in all", check, model.repeats[check]));
