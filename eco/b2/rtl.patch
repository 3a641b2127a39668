--- a/rtl/pte.sv
+++ b/rtl/pte.sv
@@ -222,6 +222,8 @@
   logic [9:0]  slot_write_slot;
   logic [33:0] slot_write_entry;
   logic [3:0]  generator_bank_busy;
+  logic        hold_enable;
+  logic [3:0]  lane_hold;
   logic        entropy_read_valid;
   logic [11:0] entropy_read_path;
   logic        entropy_read_ready;
@@ -278,6 +280,8 @@
     .clk                (clk),
     .reset              (reset),
     .bank_busy          (generator_bank_busy),
+    .lane_hold          (lane_hold),
+    .hold_enable        (hold_enable),
     .allocate_valid     (allocate_valid),
     .allocate_slot      (allocate_slot),
     .allocate_take      (allocate_take),
@@ -308,6 +312,8 @@
     .generator_read_slot       (slot_read_slot),
     .generator_bank_busy       (generator_bank_busy),
     .generator_read_generation (slot_read_generation),
+    .hold_enable               (hold_enable),
+    .lane_hold                 (lane_hold),
     .lane_read_valid           (lane_read_valid),
     .lane_read_slot            (lane_read_slot),
     .lane_read_grant           (lane_read_grant),
--- a/rtl/slot_free_list.sv
+++ b/rtl/slot_free_list.sv
@@ -4,6 +4,8 @@
   input  logic            reset,
 
   input  logic [3:0]      bank_busy,            // banks the generator may not read this cycle
+  input  logic [3:0]      lane_hold,            // banks held for waiting lane reads this cycle
+  output logic            hold_enable,          // at most two banks free now or in the last 16 cycles
   output logic            allocate_valid,
   output logic [9:0]      allocate_slot,
   input  logic            allocate_take,
@@ -81,13 +83,41 @@
     end
   end
 
+  // HOLDS FOR THE LANES
+  // The slot table holds banks for waiting lane reads while at most two banks show free slots in
+  // the group search, and for 16 cycles after. The search leaves out the candidates and sees a
+  // free two cycles late, so a slot freed in a full bank can show a third bank free for a few
+  // cycles, and the count keeps the holds through such a spell.
+  logic [3:0] bank_free;
+  logic       few_free_banks;
+  logic [3:0] hold_count;
+
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      bank_free[bank] = |group_any[bank];
+    end
+    few_free_banks = $countones(bank_free) <= 2;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_count <= 4'd0;
+    end else if (few_free_banks) begin
+      hold_count <= 4'd15;
+    end else if (hold_count != 4'd0) begin
+      hold_count <= hold_count - 4'd1;
+    end
+  end
+
+  assign hold_enable = few_free_banks | (hold_count != 4'd0);
+
   // BANK ROTATION
   logic [1:0] next_bank;
   logic [3:0] offer;
   logic [1:0] chosen_bank;
 
   always_comb begin
-    offer = candidate_valid & ~bank_busy;
+    offer = candidate_valid & ~lane_hold & ~bank_busy;
     chosen_bank = next_bank;
     for (int step = 3; step >= 0; step--) begin
       if (offer[2'(next_bank + 2'(step))]) chosen_bank = 2'(next_bank + 2'(step));
@@ -228,6 +258,7 @@
 
   // RULES
   take_needs_offer: assert property (@(posedge clk) disable iff (reset !== 1'b0) !allocate_take || allocate_valid);
+  held_bank_not_taken: assert property (@(posedge clk) disable iff (reset !== 1'b0) !allocate_take || !lane_hold[chosen_bank]);
   pending_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) !allocate_take || !(&pending_valid));
   written_slot_was_pending: assert property (@(posedge clk) disable iff (reset !== 1'b0) !entry_written || (|(pending_valid & pending_head)));
 
--- a/rtl/slot_table.sv
+++ b/rtl/slot_table.sv
@@ -13,6 +13,8 @@
   input  logic [9:0]       generator_read_slot,
   output logic [3:0]       generator_bank_busy,
   output logic [5:0]       generator_read_generation,
+  input  logic             hold_enable,
+  output logic [3:0]       lane_hold,
 
   input  logic [3:0]       lane_read_valid,
   input  logic [3:0][9:0]  lane_read_slot,
@@ -96,6 +98,20 @@
     end
   end
 
+  // LANE HOLDS
+  // A bank that a lane asked for while it was written or read by the urgent scanner is kept from
+  // the generator in the next cycle. A lane refused by the generator's own read needs no hold,
+  // because that bank has no free slot ready in the next cycle.
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      if (reset) begin
+        lane_hold[bank] <= 1'b0;
+      end else begin
+        lane_hold[bank] <= hold_enable & (|lane_hit[bank]) & generator_bank_busy[bank];
+      end
+    end
+  end
+
   // BANKS
   // Initialization writes zero at init_address in every bank.
   logic [3:0]       bank_enable;
@@ -189,4 +205,18 @@
   no_access_during_init: assert property (@(posedge clk) disable iff (reset !== 1'b0)
     !init_active || !(write_valid || generator_read_valid || (|lane_read_valid) || scanner_read_valid));
 
+  // While holds are made, a lane read waits at most 15 cycles.
+  logic [3:0] lane_waiting;
+
+  assign lane_waiting = lane_read_valid & ~lane_read_grant & {4{hold_enable}};
+
+  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_rules
+    lane_wait_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+      !(lane_waiting[lane] && $past(lane_waiting[lane], 1) && $past(lane_waiting[lane], 2) && $past(lane_waiting[lane], 3)
+        && $past(lane_waiting[lane], 4) && $past(lane_waiting[lane], 5) && $past(lane_waiting[lane], 6)
+        && $past(lane_waiting[lane], 7) && $past(lane_waiting[lane], 8) && $past(lane_waiting[lane], 9)
+        && $past(lane_waiting[lane], 10) && $past(lane_waiting[lane], 11) && $past(lane_waiting[lane], 12)
+        && $past(lane_waiting[lane], 13) && $past(lane_waiting[lane], 14) && $past(lane_waiting[lane], 15)));
+  end
+
 endmodule
