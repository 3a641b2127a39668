--- a/tb/pte_model.sv
+++ b/tb/pte_model.sv
@@ -110,7 +110,7 @@
       if (loss_estimate > 255) loss_estimate = 255;
       streak = streak < 0 ? (streak - 1 < -8 ? -8 : streak - 1) : -1;
       if ((loss_streak_threshold != 0 && -streak >= int'(loss_streak_threshold)) ||
-          loss_estimate >= int'(loss_threshold))
+          (loss_threshold != 0 && loss_estimate >= int'(loss_threshold)))
         request = 1;
     end
 
--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -1684,6 +1684,122 @@
     end
   endtask
 
+  // LOSS RULE OFF
+  task automatic probe_round(int interest[$], string label);
+    enable_probes(0);
+    run_until_paths_probed(interest, 20000);
+    quiesce(label);
+    full_check(label, 0);
+  endtask
+
+  task automatic read_destination(int port, int destination, output bit [15:0] bits);
+    bit [63:0] words[$];
+    read_bitmap_words(port, destination / 4, 1, words);
+    bits = words[0][16 * (destination % 4) +: 16];
+  endtask
+
+  // Record and bitmap bit of one path, the record also against the model
+  task automatic expect_path(string label, int path, int streak, bit up, output bit [31:0] record);
+    bit [15:0] bits;
+    int streak_seen;
+    read_record(path, record);
+    model.context_text = label;
+    model.check_record(path, record);
+    model.context_text = "";
+    streak_seen = record[31] ? int'(record[31:28]) - 16 : int'(record[31:28]);
+    if (streak_seen != streak)
+      fail($sformatf("%s: path %03h has streak %0d, expected %0d (record %s)", label, path, streak_seen, streak,
+                     record_text(record)));
+    read_destination(0, path / 16, bits);
+    if (up && !bits[path % 16])
+      fail($sformatf("%s: path %03h is cleared at streak %0d and loss estimate %0d, expected up (destination %0d keeps %04h)",
+                     label, path, streak_seen, record[27:20], path / 16, bits));
+    if (!up && bits[path % 16])
+      fail($sformatf("%s: path %03h is still up at streak %0d and loss estimate %0d, expected cleared (destination %0d keeps %04h)",
+                     label, path, streak_seen, record[27:20], path / 16, bits));
+  endtask
+
+  task automatic test_loss_rule_off(bit fresh = 1);
+    int destination_c;
+    int path_p;
+    int path_q;
+    int interest[$];
+    bit [31:0] record;
+    bit [15:0] bits;
+    bit [31:0] clears_before;
+    bit [31:0] refused_before;
+    bit [31:0] count;
+
+    if (fresh) start_up(100);
+    configure_identity(16'h0FF1, 4'd2);
+    delay_min = 30;
+    delay_max = 100;
+    path_p = 20 * 16 + 5;
+    path_q = 21 * 16 + 9;
+    destination_c = 22;
+    interest.push_back(path_p);
+    interest.push_back(path_q);
+    for (int i = 0; i < 16; i++) interest.push_back(destination_c * 16 + i);
+
+    // One loss at a loss_shift of 0 saturates the estimate of p. With both clear rules off, p stays up.
+    set_filter(3, 2, 0);
+    set_health(0, 0, 1);
+    dead_path[path_p] = 1;
+    probe_round(interest, "estimate_saturated");
+    expect_path("estimate_saturated", path_p, -1, 1, record);
+    if (record[27:20] != 8'd255)
+      fail($sformatf("estimate_saturated: path %03h record %s, expected a loss estimate of 255", path_p,
+                     record_text(record)));
+
+    // A good return ends the loss run. At a loss_shift of 7 it takes the estimate down by one, and every
+    // later loss saturates it again.
+    set_filter(3, 2, 7);
+    dead_path[path_p] = 0;
+    probe_round(interest, "streak_broken");
+    expect_path("streak_broken", path_p, 1, 1, record);
+
+    // streak rule alone
+    set_health(0, 3, 1);
+    dead_path[path_p] = 1;
+    for (int loss = 1; loss <= 3; loss++) begin
+      string label;
+      label = $sformatf("loss_rule_off_loss_%0d", loss);
+      probe_round(interest, label);
+      expect_path(label, path_p, -loss, loss < 3, record);
+      if (record[27:20] != 8'd255)
+        fail($sformatf("%s: path %03h record %s, expected a saturated loss estimate", label, path_p,
+                       record_text(record)));
+    end
+    dead_path[path_p] = 0;
+
+    // Every loss asks for a clear at a loss_threshold of 1, even at the smallest estimate. Every path of
+    // c loses at once, so one clear of c is refused.
+    read_counter(HEALTH_CLEARS, clears_before);
+    read_counter(HEALTH_REFUSED, refused_before);
+    set_health(1, 3, 1);
+    dead_path[path_q] = 1;
+    for (int i = 0; i < 16; i++) dead_path[destination_c * 16 + i] = 1;
+    probe_round(interest, "first_loss_clears");
+    expect_path("first_loss_clears", path_q, -1, 0, record);
+    if (fresh && record[27:20] != 8'd2)
+      fail($sformatf("first_loss_clears: path %03h record %s, expected a loss estimate of 2", path_q,
+                     record_text(record)));
+    for (int port = 0; port < 2; port++) begin
+      read_destination(port, destination_c, bits);
+      if ($countones(bits) != 1)
+        fail($sformatf("last_path_kept: bitmap%0d destination %0d keeps paths %04h, expected exactly one", port,
+                       destination_c, bits));
+    end
+    read_counter(HEALTH_CLEARS, count);
+    if (count - clears_before != 16)
+      fail($sformatf("first_loss_clears: %0d clears, expected 16 (path %03h and 15 paths of destination %0d)",
+                     count - clears_before, path_q, destination_c));
+    read_counter(HEALTH_REFUSED, count);
+    if (count - refused_before != 1)
+      fail($sformatf("last_path_kept: health_refused rose by %0d, expected 1", count - refused_before));
+    for (int p = 0; p < 4096; p++) dead_path[p] = 0;
+  endtask
+
   // SAME BANK
   task automatic release_pattern(int first, int second, int spacing, int lane);
     schedule_return(lane, cycle + 4, held[first].data, 0, held[first].epoch);
@@ -2377,7 +2493,11 @@
       "burst": test_burst();
       "ready_dips": test_ready_dips();
       "slot_races": test_slot_races();
-      "health": test_health();
+      "health": begin
+        test_health();
+        test_loss_rule_off(0);
+      end
+      "loss_rule_off": test_loss_rule_off();
       "same_bank": test_same_bank();
       "axi_phase": test_axi_phase();
       "core_reset": test_core_reset();
