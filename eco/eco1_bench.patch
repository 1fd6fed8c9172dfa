--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -98,6 +98,7 @@
   bit [259:0] vector_in  [VECTOR_ROWS];
   bit [259:0] vector_out [VECTOR_ROWS];
   bit         vectors_on = 1'b0;
+  string      cases_folder = "tests/cases";
   int         vector_emitted = 0;
   int         vector_observed = 0;
   int         vector_count = 0;
@@ -116,8 +117,8 @@
   function automatic void check_observed(bit [255:0] data, bit last);
     if (vector_observed >= vector_count || vector_out[vector_observed][255:0] != data
         || vector_out[vector_observed][256] != last)
-      fail($sformatf("host row %0d %s differs from tests/cases/vectors_out.hex", vector_observed,
-                     pfe_reference::row_text(data, last)));
+      fail($sformatf("host row %0d %s differs from %s/vectors_out.hex", vector_observed,
+                     pfe_reference::row_text(data, last), cases_folder));
     vector_observed++;
   endfunction
 
--- a/tb/pfe_tb_scenarios.svh
+++ b/tb/pfe_tb_scenarios.svh
@@ -194,10 +194,16 @@
     rate = cycles > 0 ? 1000.0 * real'(measured_beats) / real'(cycles) : 0.0;
     $display("FIGURE %s %0.1f", name, rate);
     $display("%s: %0d beats accepted in %0d core cycles", name, measured_beats, cycles);
-    if (name == "page_beats_per_kcycle" && measured_beats != cycles)
+    if (name != "random_beats_per_kcycle" && measured_beats != cycles)
       fail($sformatf("page port held off %0d cycles under the throughput condition", cycles - measured_beats));
   endtask
 
+  task automatic restart_rate();
+    measured_first = -1;
+    measured_last = -1;
+    measured_beats = 0;
+  endtask
+
   task automatic test_workload();
     int          beats;
     int          pick;
@@ -259,6 +265,22 @@
     drain("random selectivity");
     print_rate("random_beats_per_kcycle");
     report("independent 20% selectivity", rows_before, errors_before);
+
+    // Bursts up to the queue-full rule. Two beats of four records go back to
+    // back, and a beat may be held only when its records outnumber the free
+    // entries.
+    rows_before = reference.rows_observed;
+    errors_before = reference.errors;
+    restart_rate();
+    stimulus.measuring = 1'b1;
+    stimulus.queue_start();
+    while (stimulus.source_q.size() < beats / 2)
+      stimulus.push_burst_page(8 + below(24));
+    stimulus.measuring = 1'b0;
+    stimulus.push_status(0);
+    drain("bursts");
+    print_rate("burst_beats_per_kcycle");
+    report("bursts up to the free queue entries", rows_before, errors_before);
   endtask
 
   // VECTORS FROM THE PYTHON MODEL
@@ -269,8 +291,9 @@
     int unsigned errors_before;
     rows_before = reference.rows_observed;
     errors_before = reference.errors;
-    $readmemh("tests/cases/vectors_in.hex", vector_in);
-    $readmemh("tests/cases/vectors_out.hex", vector_out);
+    void'($value$plusargs("cases=%s", cases_folder));
+    $readmemh({cases_folder, "/vectors_in.hex"}, vector_in);
+    $readmemh({cases_folder, "/vectors_out.hex"}, vector_out);
     inputs = 0;
     while (inputs < VECTOR_ROWS && !vector_in[inputs][259])
       inputs++;
@@ -278,7 +301,7 @@
     while (vector_count < VECTOR_ROWS && !vector_out[vector_count][259])
       vector_count++;
     if (inputs == 0 || inputs == VECTOR_ROWS || vector_count == VECTOR_ROWS)
-      fail("tests/cases vectors missing or without an end mark");
+      fail($sformatf("%s: vectors missing or without an end mark", cases_folder));
     vectors_on = 1'b1;
     reference.check_vectors = 1'b1;
 
@@ -290,7 +313,7 @@
     if (vector_observed != vector_count || vector_emitted != vector_count)
       fail($sformatf("vectors: %0d host beats in the file, %0d from the bench model, %0d from the design",
                      vector_count, vector_emitted, vector_observed));
-    $display("vectors: %0d page beats, %0d host beats checked against tests/cases", inputs, vector_observed);
+    $display("vectors: %0d page beats, %0d host beats checked against %s", inputs, vector_observed, cases_folder);
     report("Python model vectors", rows_before, errors_before);
   endtask
 
--- a/tb/pfe_tb_stimulus.svh
+++ b/tb/pfe_tb_stimulus.svh
@@ -14,6 +14,8 @@
   localparam int QUALIFY_RATE = 1;
   localparam int QUALIFY_WINDOW = 2;
 
+  localparam int QUEUE_ENTRIES = 8;
+
   class pfe_stimulus;
 
     bit [63:0]   random_state;
@@ -28,6 +30,11 @@
     int          gate_column;
     int unsigned next_tag;
     bit [31:0]   load_words[$];
+    int          queue_used[2];     // entries at the start of the next cycle, one per trailer reading
+    int          queue_trailer;     // trailer of the last page, in the next cycle of the second reading
+    int          queue_entries;
+    int          queue_cycles;
+    bit          queue_bursting;
 
     function new(int unsigned seed);
       random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
@@ -304,6 +311,92 @@
       plan_b[plan_index]++;
     endfunction
 
+    // QUEUE RULE
+    // The record queue as the page port sees it. A beat's host beats must fit
+    // in the entries free at the start of its cycle, and one entry leaves in
+    // every cycle after the one that wrote it. A trailer is counted at its
+    // page's last beat in one reading and in the next cycle in the other, and
+    // a plan must fit under both.
+
+    function void queue_start();
+      queue_used = '{0, 0};
+      queue_trailer = 0;
+      queue_entries = 0;
+      queue_cycles = 0;
+      queue_bursting = 1'b1;
+    endfunction
+
+    function void queue_step(int first, int second);
+      int counts[2];
+      counts = '{first, second};
+      for (int reading = 0; reading < 2; reading++) begin
+        if (queue_used[reading] + counts[reading] > QUEUE_ENTRIES)
+          $fatal(1, "burst plan overfills the record queue");
+        queue_used[reading] = queue_used[reading] + counts[reading] - (queue_used[reading] > 0 ? 1 : 0);
+      end
+      queue_entries += first;
+      queue_cycles++;
+    endfunction
+
+    // Host beats left within a long-run rate of four fifths of a host beat a
+    // cycle, so the host FIFO never fills.
+    function int queue_budget(bit last);
+      return (4 * (queue_cycles + 1)) / 5 + QUEUE_ENTRIES - queue_entries - int'(last);
+    endfunction
+
+    // Records of a data beat that the queue can take under both readings.
+    function int queue_room(bit last);
+      int room[4];
+      int least;
+      room[0] = QUEUE_ENTRIES - queue_used[0] - int'(last);
+      room[1] = QUEUE_ENTRIES - queue_used[1];
+      room[2] = last ? QUEUE_ENTRIES - 1 - queue_used[1] + int'(queue_used[1] > 0) : 4;
+      room[3] = queue_budget(last);
+      least = 4;
+      foreach (room[i])
+        if (room[i] < least)
+          least = room[i];
+      return least < 0 ? 0 : least;
+    endfunction
+
+    // A stride-8 page under the rate program of gate_column. Bursts take as
+    // many records as the queue rule allows, mostly, until the rate budget is
+    // spent, and quiet stretches then let it build up again.
+    function void push_burst_page(int data_beats);
+      schema_t    schema;
+      bit [255:0] data;
+      int         count;
+      int         kept;
+      bit         last;
+      bit         reject;
+
+      schema = stride_schema(8'd0, random32());
+      push_page_header(schema, 1'b0);
+      queue_step(0, queue_trailer);
+      for (int b = 0; b < data_beats; b++) begin
+        last = b == data_beats - 1;
+        if (queue_budget(last) >= QUEUE_ENTRIES + below(8))
+          queue_bursting = 1'b1;
+        else if (queue_budget(last) <= 0)
+          queue_bursting = 1'b0;
+        count = queue_room(last);
+        if (!queue_bursting)
+          count = count > 0 && chance(15) ? 1 : 0;
+        else if (chance(20))
+          count = below(count + 1);
+        data = random256();
+        kept = 0;
+        for (int r = 0; r < 4; r++) begin
+          reject = kept == count || (4 - r > count - kept && chance(50));
+          gate_record(data, schema, r, reject);
+          kept += reject ? 0 : 1;
+        end
+        push(data, last);
+        queue_step(count + int'(last), count);
+      end
+      queue_trailer = 1;
+    endfunction
+
     // PAGES
 
     function void gate_record(ref bit [255:0] data, input schema_t schema, input int record, input bit reject);
