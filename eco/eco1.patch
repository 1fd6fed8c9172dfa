--- a/rtl/pfe_compactor.sv
+++ b/rtl/pfe_compactor.sv
@@ -37,22 +37,16 @@
 
   logic        stall;
   logic        advance_queue;
-  logic        advance_page_in_copy;
-  logic        advance_splitter_copy;
-  logic        advance_status_copy;
-  logic [3:0]  advance_lane_copy;
 
   logic        advance;
   logic [4:0]  written;             // one-hot count of entries written this cycle
   logic [7:0]  free_after_write;
   logic [7:0]  free_next;
-  logic        stall_next;
   logic [3:0][1:0] below;           // qualifying lanes below lane i
   logic [3:0]  is_record;
   logic [3:0]  is_trailer;
   logic [2:0]  record_count;
 
-  // The main stall flop drives only the loop below, to keep its load small.
   assign advance = !stall;
 
   // QUALIFY COUNT
@@ -89,7 +83,6 @@
   end
 
   assign free_next = pop ? {free_after_write[6:0], 1'b1} : free_after_write;
-  assign stall_next = !free_next[3];
 
   (* keep *)
   always_ff @(posedge clk) begin
@@ -99,64 +92,17 @@
       free_at_least <= free_next;
   end
 
-  // STALL AND ITS COPIES
-  // Every copy is the same function of the same inputs, and each drives its
-  // own enable tree. The keep attribute on each process stops synthesis from
-  // merging them into one flop.
-  (* keep *)
-  always_ff @(posedge clk) begin
-    if (reset)
-      stall <= 1'b0;
-    else
-      stall <= stall_next;
-  end
-
-  (* keep *)
-  always_ff @(posedge clk) begin
-    if (reset)
-      advance_queue <= 1'b1;
-    else
-      advance_queue <= !stall_next;
-  end
-
-  (* keep *)
-  always_ff @(posedge clk) begin
-    if (reset)
-      advance_page_in_copy <= 1'b1;
-    else
-      advance_page_in_copy <= !stall_next;
-  end
-
-  (* keep *)
-  always_ff @(posedge clk) begin
-    if (reset)
-      advance_splitter_copy <= 1'b1;
-    else
-      advance_splitter_copy <= !stall_next;
-  end
-
-  (* keep *)
-  always_ff @(posedge clk) begin
-    if (reset)
-      advance_status_copy <= 1'b1;
-    else
-      advance_status_copy <= !stall_next;
-  end
-
-  for (genvar i = 0; i < 4; i++) begin : g_lane_copy
-    (* keep *)
-    always_ff @(posedge clk) begin
-      if (reset)
-        advance_lane_copy[i] <= 1'b1;
-      else
-        advance_lane_copy[i] <= !stall_next;
-    end
-  end
-
-  assign advance_page_in = advance_page_in_copy;
-  assign advance_splitter = advance_splitter_copy;
-  assign advance_status = advance_status_copy;
-  assign advance_lane = advance_lane_copy;
+  // STALL
+  // The lanes stall only when this cycle's qualifying entries outnumber the
+  // free entries. The compare is one AND-OR of the two thermometer codes, and
+  // it drives the enables directly, so the whole loop closes in one cycle.
+  assign stall = |(qualify_at_least & ~free_at_least[3:0]);
+  assign advance_queue = advance;
+
+  assign advance_page_in = advance;
+  assign advance_splitter = advance;
+  assign advance_status = advance;
+  assign advance_lane = {4{advance}};
 
   // TAIL AND HEAD
   always_ff @(posedge clk) begin
