--- a/rtl/slot_free_list.sv
+++ b/rtl/slot_free_list.sv
@@ -111,6 +111,39 @@
 
   assign hold_enable = few_free_banks | (hold_count != 4'd0);
 
+  // BANK ORDER
+  // With ready high, the entry write of the take four places back falls on the bank whose turn it
+  // is, so the rotation alone repeats every 16 takes and ties the bank to path[3:0]. At the last
+  // take of each group of four the pointer also moves on by the LFSR's two low bits, which the
+  // write cannot absorb. The step is made only after every bank has shown free slots for 16
+  // cycles. With a bank full it would break the three-bank rotation that keeps one take a cycle,
+  // and a slot freed in a full bank shows all four banks free for a few cycles. The count is
+  // loaded with 15 while a bank shows none and counts down to zero.
+  logic [1:0] group_count;                      // takes since the group began, equal to path[1:0]
+  logic [6:0] bank_lfsr;
+  logic [3:0] settle_count;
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
+      settle_count <= 4'd0;
+    end else begin
+      if (allocate_take) group_count <= group_count + 2'd1;
+      if (group_end) bank_lfsr <= {bank_lfsr[0] ^ bank_lfsr[1], bank_lfsr[6:1]};
+      if (!(&bank_free)) begin
+        settle_count <= 4'd15;
+      end else if (settle_count != 4'd0) begin
+        settle_count <= settle_count - 4'd1;
+      end
+    end
+  end
+
   // BANK ROTATION
   logic [1:0] next_bank;
   logic [3:0] offer;
@@ -140,7 +173,7 @@
         end
       end
       if (allocate_take) begin
-        next_bank <= chosen_bank + 2'd1;
+        next_bank <= chosen_bank + 2'd1 + bank_step;
       end
     end
   end
