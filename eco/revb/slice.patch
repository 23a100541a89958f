diff -ru base/rtl/slice/topaz_slice.sv edit/rtl/slice/topaz_slice.sv
--- base/rtl/slice/topaz_slice.sv	2026-12-25 06:21:41.710966799 +0000
+++ edit/rtl/slice/topaz_slice.sv	2026-12-25 06:22:28.488541408 +0000
@@ -95,6 +95,7 @@
   logic [4:0]   entries_used;
   logic [1:0]   update_taken;
   logic [1:0]   update_fused;
+  logic         fuse_carry;
 
   topaz_slice_front #(
     .FUSE_ENTRIES (FUSE_ENTRIES)
@@ -111,7 +112,8 @@
     .cfg_max_age  (max_age),
     .entries_used (entries_used),
     .update_taken (update_taken),
-    .update_fused (update_fused)
+    .update_fused (update_fused),
+    .add_carry    (fuse_carry)
   );
 
   // BANK QUEUES
@@ -207,6 +209,7 @@
   logic         result_valid;
   logic [255:0] result;
   logic [4:0]   result_count;
+  logic         alu_carry;
 
   topaz_slice_alu u_alu (
     .clk          (clk),
@@ -221,7 +224,8 @@
     .next_word    (alu_next_word),
     .result_valid (result_valid),
     .result       (result),
-    .result_count (result_count)
+    .result_count (result_count),
+    .add_carry    (alu_carry)
   );
 
   // REGISTERS
@@ -246,7 +250,8 @@
     .update_fused   (update_fused),
     .rmw_written    (bk_wr_valid),
     .row_hit        (bk_rd_valid_q && bk_rd_row_hit_q),
-    .chain_issued   (grant_chained)
+    .chain_issued   (grant_chained),
+    .add_carry      (fuse_carry || alu_carry)
   );
 
   // OUTPUT PORT REGISTERS
diff -ru base/rtl/slice/topaz_slice_alu.sv edit/rtl/slice/topaz_slice_alu.sv
--- base/rtl/slice/topaz_slice_alu.sv	2026-12-25 06:21:41.711541927 +0000
+++ edit/rtl/slice/topaz_slice_alu.sv	2026-12-25 06:22:28.488178959 +0000
@@ -12,7 +12,8 @@
   input  logic [7:0]   next_word,      // one-hot word of the RMW that follows in issue order
   output logic         result_valid,
   output logic [255:0] result,
-  output logic [4:0]   result_count    // updates retired by this write, 1 to 16
+  output logic [4:0]   result_count,   // updates retired by this write, 1 to 16
+  output logic         add_carry       // the add of the last cycle carried out of 32 bits
 );
 
   import topaz_pkg::*;
@@ -64,6 +65,21 @@
     end
   end
 
+  // CARRY OUT
+  // The carry is rebuilt from bit 31 of the addends and the sum, which keeps it off
+  // the forwarding loop and leaves the adder as it is.
+  logic carry;
+
+  assign carry = (value[31] && operand[31]) || ((value[31] || operand[31]) && !updated[31]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      add_carry <= 1'b0;
+    end else begin
+      add_carry <= read_valid && (op == OP_ADD) && carry;
+    end
+  end
+
   // FORWARDING LOOP
   // The word that the next RMW addresses is picked from the new result one cycle
   // early, so the loop closes through the adder and two multiplexers only.
diff -ru base/rtl/slice/topaz_slice_arbiter.sv edit/rtl/slice/topaz_slice_arbiter.sv
--- base/rtl/slice/topaz_slice_arbiter.sv	2026-12-25 06:21:41.711432071 +0000
+++ edit/rtl/slice/topaz_slice_arbiter.sv	2026-12-25 06:22:28.487819726 +0000
@@ -1,4 +1,4 @@
-// Bank arbiter: chained head first, blocked heads skipped, round robin otherwise.
+// Bank arbiter: chained head first, then waited-out banks, then row hits, round robin within each.
 module topaz_slice_arbiter (
   input  logic         clk,
   input  logic         rst_n,
@@ -23,6 +23,7 @@
 );
 
   localparam logic [3:0] CHAIN_LIMIT = 4'd8;
+  localparam logic [3:0] WAIT_LIMIT  = 4'd8;
 
   logic [3:0]  head_open;               // head present, flags computed, not blocked
   logic [3:0]  head_chained;
@@ -38,14 +39,38 @@
   logic        take_chain;
   logic [3:0]  round_robin;
 
+  logic [16:0] open_row [4];            // row of the last request issued to the bank
+  logic [3:0]  open_valid;
+  logic [3:0]  row_hit;
+  logic [3:0]  wait_count [4];          // grants to other banks while eligible, saturates
+  logic [3:0]  waited_out;              // wait_count has reached WAIT_LIMIT
+  logic [3:0]  waited_eligible;
+  logic [3:0]  hit_eligible;
+  logic [3:0]  contenders;
+
   // GRANT
   assign eligible       = head_open & credit_available;
   assign chain_eligible = eligible & head_chained;
   assign other_eligible = eligible & ~head_chained;
   assign take_chain     = (chain_eligible != 4'd0) && !(chain_full && (other_eligible != 4'd0));
 
+  // Banks that have waited out WAIT_LIMIT grants come first, then heads that hit
+  // the open row, so a missing head is never held off for good by row hits.
+  assign waited_eligible = other_eligible & waited_out;
+  assign hit_eligible    = other_eligible & row_hit;
+
+  always_comb begin
+    if (waited_eligible != 4'd0) begin
+      contenders = waited_eligible;
+    end else if (hit_eligible != 4'd0) begin
+      contenders = hit_eligible;
+    end else begin
+      contenders = other_eligible;
+    end
+  end
+
   for (genvar bank = 0; bank < 4; bank++) begin : g_round_robin
-    assign round_robin[bank] = other_eligible[bank] && ((other_eligible & ahead[bank]) == 4'd0);
+    assign round_robin[bank] = contenders[bank] && ((contenders & ahead[bank]) == 4'd0);
   end
 
   assign grant         = take_chain ? chain_eligible : round_robin;
@@ -108,6 +133,34 @@
     end
   end
 
+  // OPEN ROWS AND WAIT COUNTS
+  // The open row is taken from the bank's own request at the grant, because the bank
+  // opens the row of each request in order. bk_rd_row_hit comes a read latency later
+  // and names no bank, so it is left to the ROW_HITS counter. A refresh can close a
+  // row unseen, which costs an activate and no wrong result.
+  for (genvar bank = 0; bank < 4; bank++) begin : g_open_row
+    always_ff @(posedge clk) begin
+      if (grant[bank]) begin
+        open_row[bank] <= head_word[64*bank+47 +: 17];
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        open_valid[bank] <= 1'b0;
+        wait_count[bank] <= '0;
+      end else if (grant[bank]) begin
+        open_valid[bank] <= 1'b1;
+        wait_count[bank] <= '0;
+      end else if (grant_valid && eligible[bank] && !waited_out[bank]) begin
+        wait_count[bank] <= wait_count[bank] + 4'd1;
+      end
+    end
+
+    assign row_hit[bank]    = open_valid[bank] && (head_word[64*bank+47 +: 17] == open_row[bank]);
+    assign waited_out[bank] = wait_count[bank] == WAIT_LIMIT;
+  end
+
   // FLAGS FOR THE NEXT CYCLE
   // Each bank's head in the next cycle is either its head or, when granted now, its
   // next head. Both are compared in this cycle and the grant picks the result, so
diff -ru base/rtl/slice/topaz_slice_front.sv edit/rtl/slice/topaz_slice_front.sv
--- base/rtl/slice/topaz_slice_front.sv	2026-12-25 06:21:41.711384271 +0000
+++ edit/rtl/slice/topaz_slice_front.sv	2026-12-25 06:22:28.488400253 +0000
@@ -14,7 +14,8 @@
   input  logic [7:0]   cfg_max_age,
   output logic [4:0]   entries_used,
   output logic [1:0]   update_taken,
-  output logic [1:0]   update_fused
+  output logic [1:0]   update_fused,
+  output logic         add_carry
 );
 
   logic [1:0]                    room;
@@ -64,7 +65,8 @@
     .crowded       (crowded),
     .used          (entries_used),
     .update_taken  (update_taken),
-    .update_fused  (update_fused)
+    .update_fused  (update_fused),
+    .add_carry     (add_carry)
   );
 
   topaz_slice_evict #(
diff -ru base/rtl/slice/topaz_slice_fuse.sv edit/rtl/slice/topaz_slice_fuse.sv
--- base/rtl/slice/topaz_slice_fuse.sv	2026-12-25 06:35:58.382310431 +0000
+++ edit/rtl/slice/topaz_slice_fuse.sv	2026-12-25 06:36:09.509598099 +0000
@@ -19,7 +19,8 @@
   output logic                          crowded,       // at most four entries free or unreserved
   output logic [4:0]                    used,
   output logic [1:0]                    update_taken,
-  output logic [1:0]                    update_fused
+  output logic [1:0]                    update_fused,
+  output logic                          add_carry      // an add of the last cycle carried out of 32 bits
 );
 
   localparam logic [3:0] COUNT_FULL = 4'd15;
@@ -339,6 +340,39 @@
     end
   end
 
+  // CARRY OUT
+  // The carry is rebuilt from bit 31 of the addends and the sum, so the adders stay
+  // as they are. The pair sum counts only when port 1 joins port 0, and every term
+  // is qualified by its valid so that the flag never sees an unknown.
+  function automatic logic carry_out(input logic addend_msb, input logic other_msb, input logic sum_msb);
+    carry_out = (addend_msb && other_msb) || ((addend_msb || other_msb) && !sum_msb);
+  endfunction
+
+  logic head_pair_carry;
+  logic fuse_pair_carry;
+  logic pair_carry;
+  logic fused_carry0;
+  logic fused_carry1;
+
+  assign head_pair_carry = pair_join && (head_op[0] == topaz_pkg::OP_ADD) && carry_out(head_operand[0][31], head_operand[1][31], pair_value[31]);
+
+  always_ff @(posedge clk) begin
+    fuse_pair_carry <= head_pair_carry;
+  end
+
+  assign pair_carry   = fuse_valid[1] && fuse1 && fuse_pair_carry;
+  assign fused_carry0 = fuse0 && (fuse_op[0] == topaz_pkg::OP_ADD) && carry_out(fuse_value[0][31], fuse_addend0[31], fused_value0[31]);
+  assign fused_carry1 = fuse_valid[1] && !fuse_pair_word && fuse1 && (fuse_op[1] == topaz_pkg::OP_ADD)
+                        && carry_out(fuse_value[1][31], fuse_operand1[31], fused_value1[31]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      add_carry <= 1'b0;
+    end else begin
+      add_carry <= pair_carry || fused_carry0 || fused_carry1;
+    end
+  end
+
   // ENTRY VIEW
   always_comb begin
     for (int i = 0; i < FUSE_ENTRIES; i++) begin
Only in edit/rtl/slice: topaz_slice_fuse.sv.orig
diff -ru base/rtl/slice/topaz_slice_regs.sv edit/rtl/slice/topaz_slice_regs.sv
--- base/rtl/slice/topaz_slice_regs.sv	2026-12-25 06:21:41.711159120 +0000
+++ edit/rtl/slice/topaz_slice_regs.sv	2026-12-25 06:22:28.488297230 +0000
@@ -25,7 +25,8 @@
   input  logic [1:0]  update_fused,
   input  logic        rmw_written,
   input  logic        row_hit,
-  input  logic        chain_issued
+  input  logic        chain_issued,
+  input  logic        add_carry
 );
 
   localparam logic [31:0] SLICE_ID = 32'h534C_0000 + 32'(FUSE_ENTRIES);
@@ -45,9 +46,11 @@
   logic [31:0] row_hits;
   logic [31:0] chains;
   logic [31:0] read_value;
+  logic        carry_flag;
+  logic        carry_clear;
   logic        unused_wdata;
 
-  assign unused_wdata = ^request_wdata[31:8];
+  assign unused_wdata = ^{request_wdata[31:17], request_wdata[15:8]};
 
   // CONFIG
   always_ff @(posedge clk) begin
@@ -58,6 +61,20 @@
     end
   end
 
+  // CARRY FLAG
+  // A carry in the cycle of the clear wins, so no carry is lost.
+  assign carry_clear = request_valid && request_write && (request_addr == ADDR_STATUS) && request_wdata[16];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      carry_flag <= 1'b0;
+    end else if (add_carry) begin
+      carry_flag <= 1'b1;
+    end else if (carry_clear) begin
+      carry_flag <= 1'b0;
+    end
+  end
+
   // EVENTS
   // Events are registered first, so the counters start from flops and not from the
   // grant or the fuse compare.
@@ -105,7 +122,7 @@
     case (request_addr)
       ADDR_ID:       read_value = SLICE_ID;
       ADDR_CONFIG:   read_value = {24'd0, max_age};
-      ADDR_STATUS:   read_value = {23'd0, rmw_busy, 3'd0, entries_used};
+      ADDR_STATUS:   read_value = {15'd0, carry_flag, 7'd0, rmw_busy, 3'd0, entries_used};
       ADDR_UPDATES:  read_value = updates;
       ADDR_RMWS:     read_value = rmws;
       ADDR_FUSES:    read_value = fuses;
