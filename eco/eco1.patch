--- a/rtl/pfe_compactor.sv
+++ b/rtl/pfe_compactor.sv
@@ -39,22 +39,16 @@
 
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
 
   // QUALIFY BITS AND COUNT
@@ -112,7 +106,6 @@
   end
 
   assign free_next = pop ? {free_after_write[6:0], 1'b1} : free_after_write;
-  assign stall_next = !free_next[3];
 
   (* keep *)
   always_ff @(posedge clk) begin
@@ -122,64 +115,17 @@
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
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
     "plusargs": [
       "+test=workload",
       "+test=random_selectivity",
-      "+test=vectors",
+      "+test=vectors +cases=tests/cases",
       "+test=packets",
       "+test=backpressure",
       "+test=mixed +seed=1",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -213,10 +213,23 @@
 1000. Outside the condition the queue fills and ``page_tready`` falls, and no
 beat is lost.
 
+The record queue holds eight host beats and passes one to the host FIFO in
+every cycle after the one that wrote it. A beat is held only when its
+qualifying records outnumber the queue entries that are free at the start of
+its cycle, and a page's trailer enters the queue in the next cycle by the same
+rule. With the host FIFO not full and no dictionary load in progress, the page
+port therefore also accepts a beat in every cycle while the beats accepted in
+any n consecutive core cycles produce at most n + 6 host beats, so two beats
+of four qualifying records each go through back to back. Such a burst lies
+outside the five-cycle condition, and its records are written within the burst
+latency given under Latency. The testbench's random-selectivity run offers
+bursts up to this bound, at a long-run rate of four host beats in five cycles,
+and prints ``burst_beats_per_kcycle``, which must be 1000.
+
 Each dictionary load payload beat is written one word a cycle, because the
 dictionaries are single-port, so it holds the record queue head for eight core
 cycles. The port takes a load's beats while the pipeline and the queue have
-room. On an idle block it takes the header and 10 payload beats back to back,
+room. On an idle block it takes the header and 13 payload beats back to back,
 and each later payload beat within eight core cycles of the one before it.
 After the last beat of a load, ``page_tready`` stays low until every word of
 the load is written and the record queue has been empty for five cycles in a
