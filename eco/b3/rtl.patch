--- a/rtl/slot_free_list.sv
+++ b/rtl/slot_free_list.sv
@@ -5,7 +5,8 @@
 
   input  logic [3:0]      bank_busy,            // banks the generator may not read this cycle
   input  logic [3:0]      lane_hold,            // banks held for waiting lane reads this cycle
-  output logic            hold_enable,          // at most two banks free now or in the last 16 cycles
+  input  logic [3:0]      lane_asks,            // banks that a lane with four or more returns waiting reads
+  output logic            hold_enable,          // a bank without free slots now or in the last 16 cycles
   output logic            allocate_valid,
   output logic [9:0]      allocate_slot,
   input  logic            allocate_take,
@@ -83,41 +84,106 @@
     end
   end
 
-  // HOLDS FOR THE LANES
-  // The slot table holds banks for waiting lane reads while at most two banks show free slots in
-  // the group search, and for 16 cycles after. The search leaves out the candidates and sees a
-  // free two cycles late, so a slot freed in a full bank can show a third bank free for a few
-  // cycles, and the count keeps the holds through such a spell.
+  // SETTLING
+  // The banks have settled once every bank has shown free slots in the group search for 16
+  // cycles. The search leaves out the candidates and sees a free two cycles late, so a slot freed
+  // in a full bank shows that bank free for a few cycles until the generator takes it, and the
+  // count keeps the state through such a spell. It is loaded with 15 while a bank shows none and
+  // counts down to zero.
   logic [3:0] bank_free;
-  logic       few_free_banks;
-  logic [3:0] hold_count;
+  logic [3:0] settle_count;
+  logic       settled;
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
       bank_free[bank] = |group_any[bank];
     end
-    few_free_banks = $countones(bank_free) <= 2;
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      hold_count <= 4'd0;
-    end else if (few_free_banks) begin
-      hold_count <= 4'd15;
-    end else if (hold_count != 4'd0) begin
-      hold_count <= hold_count - 4'd1;
+      settle_count <= 4'd0;
+    end else if (!(&bank_free)) begin
+      settle_count <= 4'd15;
+    end else if (settle_count != 4'd0) begin
+      settle_count <= settle_count - 4'd1;
     end
   end
 
-  assign hold_enable = few_free_banks | (hold_count != 4'd0);
+  assign settled = (&bank_free) & (settle_count == 4'd0);
 
-  // BANK ROTATION
-  logic [1:0] next_bank;
-  logic [3:0] offer;
-  logic [1:0] chosen_bank;
+  // HOLDS FOR THE LANES
+  // Until the banks have settled, the slot table holds banks for waiting lane reads.
+  assign hold_enable = ~settled;
+
+  // BANK ORDER
+  // With ready high, the entry write of the take four places back falls on the bank whose turn it
+  // is, so the rotation alone repeats every 16 takes and ties the bank to path[3:0]. At the last
+  // take of each group of four the pointer also moves on by the LFSR's two low bits, which the
+  // write cannot absorb. The step is made only once the banks have settled: with a bank full it
+  // would break the three-bank rotation.
+  logic [1:0] group_count;                      // takes since the group began, equal to path[1:0]
+  logic [6:0] bank_lfsr;
+  logic       group_end;
+  logic [1:0] bank_step;
+
+  assign group_end = allocate_take & (group_count == 2'd3);
+  assign bank_step = (group_end & (settle_count == 4'd0)) ? bank_lfsr[1:0] : 2'd0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      group_count <= 2'd0;
+      bank_lfsr <= 7'd1;
+    end else begin
+      if (allocate_take) group_count <= group_count + 2'd1;
+      if (group_end) bank_lfsr <= {bank_lfsr[0] ^ bank_lfsr[1], bank_lfsr[6:1]};
+    end
+  end
+
+  // BANKS LEFT TO THE LANES
+  // A bank that a lane with four or more returns waiting reads is left to the lanes. Until the
+  // banks have settled, such a bank is not offered, and the generator waits when no other bank
+  // is offered. Once they have settled, the turn only passes over it while another bank is
+  // offered, so the generator keeps one take a cycle there. A bank is left to the lanes only until
+  // it has been passed over eight times since its last take: each descriptor taken from another
+  // bank counts, and so does each cycle in which it was offered and left to the lanes and no
+  // descriptor was taken. That keeps the bound on passing over a bank with free slots, and bounds
+  // the generator's wait for the lanes.
+  logic [3:0][3:0] pass_count;
+  logic [3:0]      lane_first;
+  logic [1:0]      next_bank;
+  logic [3:0]      offer_any;
+  logic [3:0]      offer_clear;
+  logic [3:0]      offer;
+  logic [1:0]      chosen_bank;
 
   always_comb begin
-    offer = candidate_valid & ~lane_hold & ~bank_busy;
+    for (int bank = 0; bank < 4; bank++) begin
+      lane_first[bank] = lane_asks[bank] & ~pass_count[bank][3];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      if (reset) begin
+        pass_count[bank] <= 4'd0;
+      end else if (allocate_take) begin
+        if (chosen_bank == 2'(bank)) begin
+          pass_count[bank] <= 4'd0;
+        end else if (!pass_count[bank][3]) begin
+          pass_count[bank] <= pass_count[bank] + 4'd1;
+        end
+      end else if (offer_any[bank] && lane_first[bank]) begin
+        pass_count[bank] <= pass_count[bank] + 4'd1;
+      end
+    end
+  end
+
+  // BANK ROTATION
+  always_comb begin
+    offer_any = candidate_valid & ~lane_hold & ~bank_busy;
+    offer_clear = offer_any & ~lane_first;
+    offer = (settled && !(|offer_clear)) ? offer_any : offer_clear;
     chosen_bank = next_bank;
     for (int step = 3; step >= 0; step--) begin
       if (offer[2'(next_bank + 2'(step))]) chosen_bank = 2'(next_bank + 2'(step));
@@ -140,7 +206,7 @@
         end
       end
       if (allocate_take) begin
-        next_bank <= chosen_bank + 2'd1;
+        next_bank <= chosen_bank + 2'd1 + bank_step;
       end
     end
   end
@@ -269,6 +335,25 @@
     end
   end
 
+  // A bank with a free slot ready is offered within 22 cycles: at most five writes of earlier
+  // takes and two urgent scanner reads, each with the hold that can follow it, and eight cycles
+  // left to the lanes. The refill after a take adds the one cycle without a slot ready.
+  logic [3:0] bank_waits;
+
+  assign bank_waits = candidate_valid & {4{~allocate_valid}};
+
+  for (genvar bank = 0; bank < 4; bank++) begin : gen_offer_rules
+    offer_wait_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+      !(bank_waits[bank] && $past(bank_waits[bank], 1) && $past(bank_waits[bank], 2) &&
+        $past(bank_waits[bank], 3) && $past(bank_waits[bank], 4) && $past(bank_waits[bank], 5) &&
+        $past(bank_waits[bank], 6) && $past(bank_waits[bank], 7) && $past(bank_waits[bank], 8) &&
+        $past(bank_waits[bank], 9) && $past(bank_waits[bank], 10) && $past(bank_waits[bank], 11) &&
+        $past(bank_waits[bank], 12) && $past(bank_waits[bank], 13) && $past(bank_waits[bank], 14) &&
+        $past(bank_waits[bank], 15) && $past(bank_waits[bank], 16) && $past(bank_waits[bank], 17) &&
+        $past(bank_waits[bank], 18) && $past(bank_waits[bank], 19) && $past(bank_waits[bank], 20) &&
+        $past(bank_waits[bank], 21) && $past(bank_waits[bank], 22)));
+  end
+
   for (genvar entry = 0; entry < 5; entry++) begin : gen_pending_rules
     slot_never_given_twice: assert property (@(posedge clk) disable iff (reset !== 1'b0)
       !(allocate_take && pending_valid[entry] && pending_slot[entry] == allocate_slot));
--- a/rtl/health_unit.sv
+++ b/rtl/health_unit.sv
@@ -25,10 +25,24 @@
 
   logic [FILTER_PIPES-1:0]       head_valid;
   logic [FILTER_PIPES-1:0][12:0] head_entry;        // {clear, path}
-  logic [FILTER_PIPES-1:0]       pop;
+  logic [FILTER_PIPES-1:0]       pop;               // head taken for a decision
+  logic [FILTER_PIPES-1:0]       drop;              // head checked and dropped
+  logic [FILTER_PIPES-1:0]       head_kept;         // head checked and not droppable
+  logic [FILTER_PIPES-1:0]       decide_ready;      // heads that may be taken for a decision
+  logic [FILTER_PIPES-1:0]       check_pick;
   logic [1:0]                    first_queue;       // round-robin start
   logic [1:0]                    next_queue;
   logic [12:0]                   chosen;
+  logic [12:0]                   check_chosen;
+
+  logic        check_valid;
+  logic        check_same;                          // in the word of the read stage
+  logic [1:0]  check_queue;
+  logic        check_clear;
+  logic [11:0] check_path;
+  logic [FILTER_PIPES-1:0] check_busy;              // queue whose head is being checked
+  logic        check_bit;
+  logic        check_droppable;
 
   logic        read_valid;
   logic        read_clear;
@@ -41,6 +55,8 @@
   logic [63:0] decide_word;
 
   logic [63:0][63:0] mask;
+  logic [1:0][4:0]  half_select;                    // word within the even and the odd half
+  logic [1:0][63:0] half_word;
   logic [63:0] mask_word;
   logic [63:0] bit_select;
   logic [15:0] destination_bits;
@@ -75,7 +91,7 @@
         if (request_valid[k]) begin
           write_pointer <= advance(write_pointer);
         end
-        if (pop[k]) begin
+        if (pop[k] | drop[k]) begin
           read_pointer <= advance(read_pointer);
         end
       end
@@ -104,6 +120,18 @@
   end
 
   // ARBITRATION
+  // One head a cycle is taken for a decision, in turn. A second head, from another queue, is
+  // checked in the next cycle against the mask and dropped there if it would change nothing.
+  // It must lie in the decided head's word, which the read stage reads then, or in the other
+  // half of the mask, whose word select is free then. The checked queue is taken for a decision
+  // in that cycle only when no other queue has a head, and the check is then void. A head found
+  // to change something is not checked again, so it waits for its turn.
+  for (genvar k = 0; k < FILTER_PIPES; k++) begin : g_busy
+    assign check_busy[k] = check_valid & (check_queue == 2'(k));
+  end
+
+  assign decide_ready = (|(head_valid & ~check_busy)) ? (head_valid & ~check_busy) : head_valid;
+
   always_comb begin
     int queue;
     queue = 0;
@@ -115,7 +143,7 @@
         queue = queue - FILTER_PIPES;
       end
       for (int candidate = 0; candidate < FILTER_PIPES; candidate++) begin
-        if (candidate == queue && head_valid[candidate]) begin
+        if (candidate == queue && decide_ready[candidate]) begin
           pop = '0;
           pop[candidate] = 1'b1;
           next_queue = (candidate == FILTER_PIPES - 1) ? 2'd0 : 2'(candidate + 1);
@@ -131,15 +159,46 @@
     end
   end
 
+  always_comb begin
+    int queue;
+    queue = 0;
+    check_pick = '0;
+    for (int offset = FILTER_PIPES - 1; offset >= 0; offset--) begin
+      queue = int'(next_queue) + offset;
+      if (queue >= FILTER_PIPES) begin
+        queue = queue - FILTER_PIPES;
+      end
+      for (int candidate = 0; candidate < FILTER_PIPES; candidate++) begin
+        if (candidate == queue && head_valid[candidate] && !check_busy[candidate] && !pop[candidate]
+            && !head_kept[candidate] && |pop
+            && (head_entry[candidate][11:6] == chosen[11:6] || head_entry[candidate][6] != chosen[6])) begin
+          check_pick = '0;
+          check_pick[candidate] = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    check_chosen = '0;
+    for (int k = 0; k < FILTER_PIPES; k++) begin
+      check_chosen = check_chosen | ({13{check_pick[k]}} & head_entry[k]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       first_queue <= 2'd0;
       request_credit <= '0;
       read_valid <= 1'b0;
+      check_valid <= 1'b0;
+      head_kept <= '0;
     end else begin
       first_queue <= next_queue;
-      request_credit <= pop;
+      request_credit <= pop | drop;
       read_valid <= |pop;
+      check_valid <= |check_pick;
+      head_kept <= (head_kept & ~(pop | drop)) | (check_busy & ~(pop | drop));
     end
   end
 
@@ -150,8 +209,32 @@
     end
   end
 
+  function automatic int queue_index(input logic [FILTER_PIPES-1:0] one_hot);
+    queue_index = 0;
+    for (int k = 0; k < FILTER_PIPES; k++) begin
+      if (one_hot[k]) begin
+        queue_index = k;
+      end
+    end
+  endfunction
+
+  always_ff @(posedge clk) begin
+    if (|check_pick) begin
+      {check_clear, check_path} <= check_chosen;
+      check_same <= check_chosen[11:6] == chosen[11:6];
+      check_queue <= 2'(queue_index(check_pick));
+    end
+  end
+
   // MASK READ
-  assign mask_word = mask[read_path[11:6]];
+  // Each half of the mask (path[6]) has its own word select. A checked head in the other half
+  // takes that half's select; one in the read stage's word reads that word.
+  for (genvar h = 0; h < 2; h++) begin : g_half
+    assign half_select[h] = (check_valid && !check_same && check_path[6] == 1'(h)) ? check_path[11:7] : read_path[11:7];
+    assign half_word[h] = mask[{half_select[h], 1'(h)}];
+  end
+
+  assign mask_word = half_word[read_path[6]];
 
   // The word being changed in the decide stage is taken from there, as the mask flops hold
   // the old word until the end of the cycle.
@@ -171,6 +254,20 @@
     end
   end
 
+  // CHECK
+  // A restore of a path that is up, or a clear of one that is down, changes nothing. The mask
+  // flops hold every decision but the one in the decide stage, so a head for that stage's path
+  // is kept. The request in the read stage comes from another queue, so it is for another path.
+  assign check_bit = half_word[check_path[6]][check_path[5:0]];
+  assign check_droppable = (check_clear ? ~check_bit : check_bit) & ~(decide_valid & (decide_path == check_path));
+  assign drop = check_busy & ~pop & {FILTER_PIPES{check_droppable}};
+
+  a_one_leaves: assert property (@(posedge clk) disable iff (reset !== 1'b0) (pop & drop) == '0);
+  a_other_path: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    !check_valid || (read_valid && check_path != read_path));
+  a_check_word: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    !check_valid || (check_same ? check_path[11:6] == read_path[11:6] : check_path[6] != read_path[6]));
+
   // DECISION
   // A clear of the last path still set for a destination is refused, and requests that
   // change nothing are dropped.
--- a/rtl/path_filter.sv
+++ b/rtl/path_filter.sv
@@ -64,6 +64,7 @@
   logic        update_loss;
   logic [13:0] update_rtt;
   logic [13:0] update_rtt_shifted;
+  logic [2:0]  update_rtt_shift;     // the shift that rtt_shifted was made with
   logic        update_near;          // word of the event one ahead
   logic        update_far;           // word of the event two ahead
   logic [63:0] bank_word;
@@ -128,7 +129,8 @@
   assign issue = event_valid & health_room & ~window_blocks & ~(head_read & bank_writing);
   assign event_ready = issue;
 
-  // Shifted before the forward select, off the critical path.
+  // Shifted before the forward select, off the critical path. The shift goes with the event, so
+  // that both terms of the update use the same value when FILTER is written meanwhile.
   assign rtt_shifted = event_rtt >> cfg_rtt_shift;
 
   // PIPELINE CLOCK GATE
@@ -156,6 +158,7 @@
     update_loss <= event_loss;
     update_rtt <= event_rtt;
     update_rtt_shifted <= rtt_shifted;
+    update_rtt_shift <= cfg_rtt_shift;
     update_near <= head_near;
     update_far <= head_far & ~head_near;
   end
@@ -176,7 +179,7 @@
 
   // smoothed RTT
   assign srtt_old = current_record[13:0];
-  assign srtt_good = srtt_old - (srtt_old >> cfg_rtt_shift) + update_rtt_shifted;
+  assign srtt_good = srtt_old - (srtt_old >> update_rtt_shift) + update_rtt_shifted;
   assign srtt_new = update_loss ? srtt_old : srtt_good;
 
   // distance from the old average
--- a/rtl/slot_table.sv
+++ b/rtl/slot_table.sv
@@ -18,6 +18,10 @@
 
   input  logic [3:0]       lane_read_valid,
   input  logic [3:0][9:0]  lane_read_slot,
+  input  logic [3:0]       lane_read_bank_valid,  // lane_read_valid and slot[1:0], from registers
+  input  logic [3:0][1:0]  lane_read_bank,
+  input  logic [3:0]       lane_read_backlog,     // four or more returns wait, from registers
+  output logic [3:0]       lane_asks,             // banks that a lane with a backlog reads
   output logic [3:0]       lane_read_grant,
   output logic [3:0][33:0] lane_read_data,
 
@@ -98,6 +102,14 @@
     end
   end
 
+  // LANE ASKS
+  always_comb begin
+    lane_asks = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane_read_bank_valid[lane] && lane_read_backlog[lane]) lane_asks[lane_read_bank[lane]] = 1'b1;
+    end
+  end
+
   // LANE HOLDS
   // A bank that a lane asked for while it was written or read by the urgent scanner is kept from
   // the generator in the next cycle. A lane refused by the generator's own read needs no hold,
--- a/rtl/match_lane.sv
+++ b/rtl/match_lane.sv
@@ -15,6 +15,9 @@
   output logic [9:0]  read_slot,
   input  logic        read_grant,
   input  logic [33:0] read_data,               // two cycles after the grant
+  output logic        read_bank_valid,         // read_valid and read_slot[1:0], from registers
+  output logic [1:0]  read_bank,
+  output logic        read_backlog,            // from a register: four or more returns wait for their reads
 
   output logic        free_request_valid,
   output logic [9:0]  free_request_slot,
@@ -223,9 +226,55 @@
     end
   end
 
+  // BANK OF THE NEXT READ
+  // Registers that hold read_valid, read_slot[1:0] and the backlog of the coming cycle, so that
+  // the free list sees early in the cycle which bank a lane that falls behind reads.
+  localparam logic [4:0] BACKLOG = 5'd4;
+
+  logic [4:0] write_next;
+  logic [2:0] reserved_kept;
+  logic       bank_valid_stay;
+  logic       bank_valid_move;
+  logic [1:0] bank_stay;
+  logic [1:0] bank_move;
+
+  always_comb begin
+    write_next = write_pointer + {4'd0, push};
+    reserved_kept = reserved - {2'd0, stale} - {2'd0, event_pop};
+    bank_valid_stay = request_pointer != write_next && reserved_kept != EVENT_PLACES;
+    bank_valid_move = request_pointer + 5'd1 != write_next && reserved_kept + 3'd1 != EVENT_PLACES;
+    bank_stay = (request_pointer == write_pointer) ? arrival_entry[1:0] : queue_entry[request_pointer[3:0]][1:0];
+    bank_move = (request_pointer + 5'd1 == write_pointer) ? arrival_entry[1:0]
+                                                          : queue_entry[request_pointer[3:0] + 4'd1][1:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      read_bank_valid <= 1'b0;
+    end else begin
+      read_bank_valid <= read_taken ? bank_valid_move : bank_valid_stay;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    read_bank <= read_taken ? bank_move : bank_stay;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      read_backlog <= 1'b0;
+    end else begin
+      read_backlog <= write_next - request_pointer - {4'd0, read_taken} >= BACKLOG;
+    end
+  end
+
   // RULES
   reserved_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0) reserved <= EVENT_PLACES);
   event_queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) !good || !event_kept[4]);
   queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) (write_pointer - retire_pointer) <= 5'd16);
+  read_bank_is_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    read_bank_valid == read_valid && (!read_valid || read_bank == read_slot[1:0]));
+  read_backlog_is_backlog: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    read_backlog == (write_pointer - request_pointer >= BACKLOG));
 
 endmodule
--- a/rtl/pte.sv
+++ b/rtl/pte.sv
@@ -224,6 +224,7 @@
   logic [3:0]  generator_bank_busy;
   logic        hold_enable;
   logic [3:0]  lane_hold;
+  logic [3:0]  lane_asks;
   logic        entropy_read_valid;
   logic [11:0] entropy_read_path;
   logic        entropy_read_ready;
@@ -281,6 +282,7 @@
     .reset              (reset),
     .bank_busy          (generator_bank_busy),
     .lane_hold          (lane_hold),
+    .lane_asks          (lane_asks),
     .hold_enable        (hold_enable),
     .allocate_valid     (allocate_valid),
     .allocate_slot      (allocate_slot),
@@ -293,6 +295,9 @@
 
   logic [3:0]       lane_read_valid;
   logic [3:0][9:0]  lane_read_slot;
+  logic [3:0]       lane_read_bank_valid;
+  logic [3:0][1:0]  lane_read_bank;
+  logic [3:0]       lane_read_backlog;
   logic [3:0]       lane_read_grant;
   logic [3:0][33:0] lane_read_data;
   logic             scanner_read_valid;
@@ -316,6 +321,10 @@
     .lane_hold                 (lane_hold),
     .lane_read_valid           (lane_read_valid),
     .lane_read_slot            (lane_read_slot),
+    .lane_read_bank_valid      (lane_read_bank_valid),
+    .lane_read_bank            (lane_read_bank),
+    .lane_read_backlog         (lane_read_backlog),
+    .lane_asks                 (lane_asks),
     .lane_read_grant           (lane_read_grant),
     .lane_read_data            (lane_read_data),
     .scanner_read_valid        (scanner_read_valid),
@@ -355,6 +364,9 @@
       .return_data        (return_data[lane]),
       .read_valid         (lane_read_valid[lane]),
       .read_slot          (lane_read_slot[lane]),
+      .read_bank_valid    (lane_read_bank_valid[lane]),
+      .read_bank          (lane_read_bank[lane]),
+      .read_backlog       (lane_read_backlog[lane]),
       .read_grant         (lane_read_grant[lane]),
       .read_data          (lane_read_data[lane]),
       .free_request_valid (free_request_valid[lane]),
