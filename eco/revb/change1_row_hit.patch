--- a/rtl/slice/topaz_slice_arbiter.sv
+++ b/rtl/slice/topaz_slice_arbiter.sv
@@ -1,4 +1,4 @@
-// Bank arbiter: chained head first, blocked heads skipped, round robin otherwise.
+// Bank arbiter: chained head first, then waited-out banks, then row hits, round robin within each.
 module topaz_slice_arbiter (
   input  logic         clk,
   input  logic         rst_n,
@@ -23,10 +23,11 @@
 );
 
   localparam logic [3:0] CHAIN_LIMIT = 4'd8;
+  localparam logic [3:0] WAIT_LIMIT  = 4'd8;
 
   logic [3:0]  head_open;               // head present, flags computed, not blocked
   logic [3:0]  head_chained;
-  logic [3:0]  ahead [4];               // banks served before bank b in round-robin order
+  logic [3:0]  ahead [4];               // banks served before bank b, by class and then round robin
   logic [3:0]  chain_run;               // consecutive chained grants, saturates
   logic        chain_full;              // chain_run has reached CHAIN_LIMIT
   logic [1:0]  prev_bank;
@@ -38,6 +39,18 @@
   logic        take_chain;
   logic [3:0]  round_robin;
 
+  logic [16:0] open_row [4];            // row of the last request issued to the bank
+  logic [3:0]  open_valid;
+  logic [3:0]  wait_count [4];          // grants to other banks while eligible, saturates
+  logic [3:0]  waited_out;              // wait_count has reached WAIT_LIMIT
+  logic [3:0]  wait_due;                // waited out in the next cycle unless granted now
+  logic [3:0]  hit_kept;                // head hits the open row
+  logic [3:0]  hit_granted;             // word behind the head hits the head's row
+  logic [1:0]  class_idle [4];          // 2 waited out, 1 row hit, 0 neither
+  logic [1:0]  class_kept [4];
+  logic [1:0]  class_granted [4];
+  logic [3:0]  ahead_next [4];
+
   // GRANT
   assign eligible       = head_open & credit_available;
   assign chain_eligible = eligible & head_chained;
@@ -60,9 +73,11 @@
     end
   end
 
-  // ROUND-ROBIN ORDER
-  // The priority masks for the bank after the last grant are kept in registers, so
-  // the grant needs no decode of the last bank.
+  // SERVICE ORDER
+  // ahead holds the whole order of the next cycle, so the row compares and the wait
+  // counts stay off the grant path. Banks that have waited out WAIT_LIMIT grants come
+  // first, then heads that hit the open row, then the others, each class in the
+  // round-robin order after the last grant.
   function automatic logic [3:0] ahead_of(input logic [1:0] bank, input logic [1:0] last);
     logic [1:0] rank;
     logic [1:0] other_rank;
@@ -74,14 +89,64 @@
     end
   endfunction
 
+  function automatic logic served_before(input logic [1:0] other_class, input logic [1:0] own_class,
+                                         input logic other_ahead);
+    served_before = (other_class > own_class) || ((other_class == own_class) && other_ahead);
+  endfunction
+
+  // A granted bank goes last in round robin, clears its wait count and opens the row
+  // of its head, which the word behind it is compared with. An eligible bank that is
+  // not granted loses a grant to another bank, because an eligible bank always brings
+  // a grant.
+  for (genvar bank = 0; bank < 4; bank++) begin : g_class
+    assign waited_out[bank]    = wait_count[bank] == WAIT_LIMIT;
+    assign wait_due[bank]      = waited_out[bank] || (eligible[bank] && (wait_count[bank] == WAIT_LIMIT - 4'd1));
+    assign hit_kept[bank]      = open_valid[bank] && (head_word[64*bank+47 +: 17] == open_row[bank]);
+    assign hit_granted[bank]   = next_column[23*bank+6 +: 17] == head_word[64*bank+47 +: 17];
+    assign class_idle[bank]    = {waited_out[bank], hit_kept[bank] && !waited_out[bank]};
+    assign class_kept[bank]    = {wait_due[bank], hit_kept[bank] && !wait_due[bank]};
+    assign class_granted[bank] = {1'b0, hit_granted[bank]};
+  end
+
+  // The order is worked out for each bank that the grant can name and for no grant,
+  // and the grant, which comes late, only selects. Of two banks, the lower-numbered
+  // one's bit is worked out and the other's is its inverse. The reset order is
+  // folded into the terms that the grant selects, because exactly one of them is
+  // taken in every cycle. The terms are kept as nets, so that the metal ECO can
+  // build them from spares and put nothing but the select behind the grant.
   for (genvar bank = 0; bank < 4; bank++) begin : g_ahead
-    always_ff @(posedge clk) begin
-      if (!rst_n) begin
-        ahead[bank] <= ahead_of(2'(bank), 2'd0);
-      end else if (grant_valid) begin
-        ahead[bank] <= ahead_of(2'(bank), grant_bank);
+    for (genvar other = 0; other < 4; other++) begin : g_other
+      if (other == bank) begin : g_self
+        assign ahead_next[bank][other] = 1'b0;
+      end else if (other < bank) begin : g_mirror
+        assign ahead_next[bank][other] = !ahead_next[other][bank];
+      end else begin : g_pair
+        (* keep *) logic [3:0] by_grant;  // when bank g is granted
+        (* keep *) logic       idle;
+
+        for (genvar last = 0; last < 4; last++) begin : g_last
+          if (last == bank) begin : g_bank
+            assign by_grant[last] = !rst_n ? ahead_of(2'(bank), 2'd0)[other]
+                                           : served_before(class_kept[other], class_granted[bank], 1'b1);
+          end else if (last == other) begin : g_other_bank
+            assign by_grant[last] = !rst_n ? ahead_of(2'(bank), 2'd0)[other]
+                                           : served_before(class_granted[other], class_kept[bank], 1'b0);
+          end else begin : g_third
+            assign by_grant[last] = !rst_n ? ahead_of(2'(bank), 2'd0)[other]
+                                           : served_before(class_kept[other], class_kept[bank],
+                                                           ahead_of(2'(bank), 2'(last))[other]);
+          end
+        end
+
+        assign idle = !rst_n ? ahead_of(2'(bank), 2'd0)[other]
+                             : served_before(class_idle[other], class_idle[bank], ahead_of(2'(bank), prev_bank)[other]);
+        assign ahead_next[bank][other] = grant_valid ? ((grant & by_grant) != 4'd0) : idle;
       end
     end
+
+    always_ff @(posedge clk) begin
+      ahead[bank] <= ahead_next[bank];
+    end
   end
 
   // CHAIN STATE
@@ -108,6 +173,38 @@
     end
   end
 
+  // OPEN ROWS AND WAIT COUNTS
+  // The open row is taken from the bank's own request at the grant, because the bank
+  // opens the row of each request in order. bk_rd_row_hit comes a read latency later
+  // and names no bank, so it is left to the ROW_HITS counter. A refresh can close a
+  // row unseen, which costs an activate and no wrong result.
+  // The wait count's reset is folded into its next value, for the same reason as
+  // the service order's.
+  for (genvar bank = 0; bank < 4; bank++) begin : g_open_row
+    (* keep *) logic [3:0] wait_kept;   // next wait count unless granted
+
+    assign wait_kept = !rst_n ? 4'd0
+                     : (eligible[bank] && !waited_out[bank]) ? wait_count[bank] + 4'd1 : wait_count[bank];
+
+    always_ff @(posedge clk) begin
+      if (grant[bank]) begin
+        open_row[bank] <= head_word[64*bank+47 +: 17];
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        open_valid[bank] <= 1'b0;
+      end else if (grant[bank]) begin
+        open_valid[bank] <= 1'b1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      wait_count[bank] <= grant[bank] ? 4'd0 : wait_kept;
+    end
+  end
+
   // FLAGS FOR THE NEXT CYCLE
   // Each bank's head in the next cycle is either its head or, when granted now, its
   // next head. Both are compared in this cycle and the grant picks the result, so
