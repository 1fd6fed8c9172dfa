--- a/model/pfe_model.py
+++ b/model/pfe_model.py
@@ -28,6 +28,10 @@
     return (value >> (8 * index)) & 0xFF
 
 
+def to_signed(value):
+    return value - (1 << 32) if value & 0x80000000 else value
+
+
 def words_to_beat(words):
     beat = 0
     for index, value in enumerate(words):
@@ -63,9 +67,13 @@
         column = (slot >> 64) & 0x7
         masked = (slot >> 67) & 1
         negate = (slot >> 68) & 1
+        signed = (slot >> 69) & 1
+        coded = (byte(self.header, 2) >> column) & 1
         value = columns[column]
         if masked:
             result = ((value ^ low) & high) == 0
+        elif signed and not coded:
+            result = to_signed(low) <= to_signed(value) <= to_signed(high)
         else:
             result = low <= value <= high
         return result != bool(negate)
@@ -357,6 +365,22 @@
     stream.dictionary(1, 7, [rng.getrandbits(32) for _ in range(264)])
     stream.page(0, 0x02, [0, 7, 0, 0, 0, 0, 0, 0], [stream.random_beat() for _ in range(8)])
     stream.status()
+
+    # signed compare at the sign boundary, column 3 raw then coded
+    signed_terms = [term_slot(0x80000000, 0x7FFFFFFF, 3, 0, 0, 1), term_slot(0x7FFFFFFF, 0x80000000, 3, 0, 0, 1),
+                    term_slot(0xFFFFFF9C, 100, 3, 0, 0, 1), term_slot(0x80000000, 0x80000000, 3, 1, 0, 1),
+                    term_slot(0, 0x7FFFFFFF, 3, 0, 1, 1), term_slot(0x80000000, 0x80000000, 3, 0, 0, 1),
+                    term_slot(0xFFFFFF9C, 100, 3, 0, 0, 0)] + [term_slot(0, MASK32, 0)] * (TERMS - 7)
+    values = [0x7FFFFFFF, 0x80000000, 0, MASK32, 1, 0xFFFFFF9B, 0xFFFFFF9C, 100, 101, 200, 255]
+    for masks in ([0b0000001, 0b0000010, 0b0000100, 0b0001000], [0b0010000, 0b0100000, 0b1000000, 0]):
+        stream.program(signed_terms, masks)
+        for coded in (0x00, 0x08):
+            beats = []
+            for value in values:
+                beat = stream.random_beat() & ~(MASK32 << 96)
+                beats.append(beat | (value << 96))
+            stream.page(2, coded, [0, 4, 8, 12, 16, 20, 24, 28], beats)
+        stream.status()
     return stream.beats
 
 
--- a/tb/pfe_tb_model.svh
+++ b/tb/pfe_tb_model.svh
@@ -109,21 +109,25 @@
       return {10'b0, signed_compare, negate, masked, column, high, low};
     endfunction
 
-    static function bit term_result(bit [79:0] slot, bit [255:0] columns);
+    // The signed bit applies to raw columns only. A coded column holds a code of
+    // an order-preserving dictionary, which compares unsigned.
+    static function bit term_result(bit [79:0] slot, bit [255:0] columns, bit [7:0] coded);
       bit [31:0] value;
       bit        result;
       value = columns[32 * slot[66:64] +: 32];
       if (slot[67])
         result = ((value ^ slot[31:0]) & slot[63:32]) == 32'b0;
+      else if (slot[69] && !coded[slot[66:64]])
+        result = ($signed(slot[31:0]) <= $signed(value)) && ($signed(value) <= $signed(slot[63:32]));
       else
         result = (slot[31:0] <= value) && (value <= slot[63:32]);
       return result ^ slot[68];
     endfunction
 
-    static function bit qualifies(program_t predicate, bit [255:0] columns);
+    static function bit qualifies(program_t predicate, bit [255:0] columns, bit [7:0] coded);
       bit [TERMS-1:0] results;
       for (int t = 0; t < TERMS; t++)
-        results[t] = term_result(predicate.slots[t], columns);
+        results[t] = term_result(predicate.slots[t], columns, coded);
       for (int p = 0; p < 4; p++)
         if (predicate.masks[p] != '0 && (results & predicate.masks[p]) == predicate.masks[p])
           return 1'b1;
@@ -274,7 +278,7 @@
             columns = record_columns(data, stride, r, packet_header[23:16], packet_header[127:64]);
             page_evaluated++;
             count_records++;
-            if (qualifies(model_program, columns)) begin
+            if (qualifies(model_program, columns, packet_header[23:16])) begin
               row_t row;
               row = record_row(columns, packet_header[23:16]);
               row.first = page_sent == 0;
--- a/tb/pfe_tb_scenarios.svh
+++ b/tb/pfe_tb_scenarios.svh
@@ -418,6 +418,200 @@
     stimulus.push_status(0);
   endfunction
 
+  // SIGNED COMPARE
+
+  int signed_cases = 0;
+  int signed_records = 0;
+
+  // One term alone in a product, on a column that the page codes or not.
+  // The model's answer for each value must be the one written down with the
+  // case, and the design is then held to the model. Each value meets every
+  // lane once, and each case drains on its own so a miss names its case.
+  task automatic signed_case(string label, int term, bit [31:0] low, bit [31:0] high, bit masked,
+                             bit negate, bit signed_compare, bit coded, bit [31:0] values[8],
+                             bit expected[8]);
+    program_t   predicate;
+    bit [79:0]  slot;
+    bit [255:0] columns;
+    bit [255:0] data;
+    bit [63:0]  offsets;
+    bit [2:0]   column;
+    bit [7:0]   flags;
+    bit [31:0]  value;
+    int unsigned rows_before;
+    int unsigned errors_before;
+
+    rows_before = reference.rows_observed;
+    errors_before = reference.errors;
+    column = 3'((3 * signed_cases + term) % 8);
+    flags = coded ? 8'(1) << column : 8'h00;
+    slot = pfe_reference::term_slot(low, high, column, masked, negate, signed_compare);
+    for (int i = 0; i < 8; i++) begin
+      columns = random256();
+      columns[32 * column +: 32] = coded ? {24'b0, values[i][7:0]} : values[i];
+      if (pfe_reference::term_result(slot, columns, flags) != expected[i])
+        fail($sformatf("signed case %s: the model gives %0d for %08h, where the case has %0d", label,
+                       !expected[i], values[i], expected[i]));
+      signed_records += expected[i] ? 4 : 0;
+    end
+    signed_cases++;
+
+    predicate = stimulus.random_program(1'b0, 0);
+    predicate.slots[term] = slot;
+    predicate.masks = '0;
+    predicate.masks[below(4)] = TERMS'(1) << term;
+    stimulus.push_program(predicate, PROGRAM_BEATS);
+
+    // The column starts each 8-byte record
+    for (int c = 0; c < 8; c++)
+      offsets[8 * c +: 8] = random32();
+    offsets[8 * column +: 8] = 8'(8 * below(32));
+    stimulus.push_page_header(stimulus.fixed_schema(8'd0, flags | (8'(random32()) & ~(8'(1) << column)), offsets),
+                              1'b0);
+    for (int b = 0; b < 8; b++) begin
+      data = random256();
+      for (int r = 0; r < 4; r++) begin
+        value = values[(b + 2 * r) % 8];
+        if (coded)
+          data[64 * r +: 8] = value[7:0];
+        else
+          data[64 * r +: 32] = value;
+      end
+      stimulus.push(data, b == 7);
+    end
+    drain(label);
+    report($sformatf("signed: %s", label), rows_before, errors_before);
+  endtask
+
+  task automatic signed_sweep();
+    bit [31:0] boundary[8];
+    bit [31:0] around_zero[8];
+    bit [31:0] near_zero[8];
+    bit [31:0] codes[8];
+    int        term;
+
+    boundary = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0000, 32'hFFFF_FFFF,
+                 32'h0000_0001, 32'h8000_0001, 32'h7FFF_FFFE, 32'hFFFF_FF9C};
+    around_zero = '{32'hFFFF_FF9B, 32'hFFFF_FF9C, 32'hFFFF_FF9D, 32'hFFFF_FFFF,
+                    32'h0000_0000, 32'd100, 32'd101, 32'h8000_0000};
+    near_zero = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001,
+                  32'h0000_0002, 32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0001};
+    codes = '{32'd9, 32'd10, 32'd11, 32'd127, 32'd128, 32'd200, 32'd201, 32'd255};
+    term = below(TERMS);
+
+    // Sign boundary, most positive against most negative
+    signed_case("full range", term, 32'h8000_0000, 32'h7FFF_FFFF, 1'b0, 1'b0, 1'b1, 1'b0, boundary,
+                '{1, 1, 1, 1, 1, 1, 1, 1});
+    signed_case("full range, unsigned", term, 32'h8000_0000, 32'h7FFF_FFFF, 1'b0, 1'b0, 1'b0, 1'b0, boundary,
+                '{0, 0, 0, 0, 0, 0, 0, 0});
+    signed_case("bounds across the boundary", (term + 1) % TERMS, 32'h7FFF_FFFF, 32'h8000_0000, 1'b0, 1'b0, 1'b1,
+                1'b0, boundary, '{0, 0, 0, 0, 0, 0, 0, 0});
+    signed_case("bounds across the boundary, unsigned", (term + 1) % TERMS, 32'h7FFF_FFFF, 32'h8000_0000, 1'b0,
+                1'b0, 1'b0, 1'b0, boundary, '{1, 1, 0, 0, 0, 0, 0, 0});
+    signed_case("not negative", (term + 2) % TERMS, 32'h0000_0000, 32'h7FFF_FFFF, 1'b0, 1'b0, 1'b1, 1'b0, boundary,
+                '{1, 0, 1, 0, 1, 0, 1, 0});
+    signed_case("negative", (term + 3) % TERMS, 32'h8000_0000, 32'hFFFF_FFFF, 1'b0, 1'b0, 1'b1, 1'b0, boundary,
+                '{0, 1, 0, 1, 0, 1, 0, 1});
+
+    // Equal bounds
+    signed_case("equal bounds, most negative", (term + 4) % TERMS, 32'h8000_0000, 32'h8000_0000, 1'b0, 1'b0, 1'b1,
+                1'b0, boundary, '{0, 1, 0, 0, 0, 0, 0, 0});
+    signed_case("equal bounds, most positive", (term + 5) % TERMS, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 1'b0, 1'b0, 1'b1,
+                1'b0, boundary, '{1, 0, 0, 0, 0, 0, 0, 0});
+    signed_case("equal bounds, minus one", (term + 6) % TERMS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0, 1'b0, 1'b1, 1'b0,
+                boundary, '{0, 0, 0, 1, 0, 0, 0, 0});
+
+    // Negative ranges
+    signed_case("-100 to 100", (term + 7) % TERMS, 32'hFFFF_FF9C, 32'd100, 1'b0, 1'b0, 1'b1, 1'b0, around_zero,
+                '{0, 1, 1, 1, 1, 1, 0, 0});
+    signed_case("-100 to 100, negated", (term + 8) % TERMS, 32'hFFFF_FF9C, 32'd100, 1'b0, 1'b1, 1'b1, 1'b0,
+                around_zero, '{1, 0, 0, 0, 0, 0, 1, 1});
+    signed_case("-100 to -1", (term + 9) % TERMS, 32'hFFFF_FF9C, 32'hFFFF_FFFF, 1'b0, 1'b0, 1'b1, 1'b0, around_zero,
+                '{0, 1, 1, 1, 0, 0, 0, 0});
+
+    // Masked equality keeps bit 31 as it is
+    signed_case("masked equality on bit 31", (term + 10) % TERMS, 32'h8000_0000, 32'h8000_0000, 1'b1, 1'b0, 1'b1,
+                1'b0, boundary, '{0, 1, 0, 1, 0, 1, 0, 1});
+    signed_case("masked equality, whole word", term, 32'h7FFF_FFFF, 32'hFFFF_FFFF, 1'b1, 1'b0, 1'b1, 1'b0, boundary,
+                '{1, 0, 0, 0, 0, 0, 0, 0});
+
+    // A coded column compares its code unsigned whatever the signed bit
+    signed_case("coded, code bounds", (term + 1) % TERMS, 32'd10, 32'd200, 1'b0, 1'b0, 1'b1, 1'b1, codes,
+                '{0, 1, 1, 1, 1, 1, 0, 0});
+    signed_case("coded, code bounds, unsigned", (term + 1) % TERMS, 32'd10, 32'd200, 1'b0, 1'b0, 1'b0, 1'b1, codes,
+                '{0, 1, 1, 1, 1, 1, 0, 0});
+    signed_case("coded, -100 to 100", (term + 2) % TERMS, 32'hFFFF_FF9C, 32'd100, 1'b0, 1'b0, 1'b1, 1'b1, codes,
+                '{0, 0, 0, 0, 0, 0, 0, 0});
+    signed_case("coded, 0 to all ones", (term + 3) % TERMS, 32'h0000_0000, 32'hFFFF_FFFF, 1'b0, 1'b0, 1'b1, 1'b1,
+                codes, '{1, 1, 1, 1, 1, 1, 1, 1});
+
+    // The bit set, then cleared and set again by later programs, on one term
+    signed_case("set", term, 32'hFFFF_FF9C, 32'd100, 1'b0, 1'b0, 1'b1, 1'b0, around_zero,
+                '{0, 1, 1, 1, 1, 1, 0, 0});
+    signed_case("cleared", term, 32'hFFFF_FF9C, 32'd100, 1'b0, 1'b0, 1'b0, 1'b0, around_zero,
+                '{0, 0, 0, 0, 0, 0, 0, 0});
+    signed_case("reversed bounds, cleared", term, 32'd100, 32'hFFFF_FF9C, 1'b0, 1'b0, 1'b0, 1'b0, around_zero,
+                '{1, 1, 0, 0, 0, 1, 1, 1});
+    signed_case("reversed bounds, set", term, 32'd100, 32'hFFFF_FF9C, 1'b0, 1'b0, 1'b1, 1'b0, around_zero,
+                '{0, 0, 0, 0, 0, 0, 0, 0});
+    signed_case("reversed bounds, cleared again", term, 32'd100, 32'hFFFF_FF9C, 1'b0, 1'b0, 1'b0, 1'b0, around_zero,
+                '{1, 1, 0, 0, 0, 1, 1, 1});
+
+    // Every comparator across zero
+    for (int t = 0; t < TERMS; t++)
+      signed_case($sformatf("term %0d, -1 to 1", t), t, 32'hFFFF_FFFF, 32'h0000_0001, 1'b0, 1'b0, 1'b1, 1'b0,
+                  near_zero, '{0, 1, 1, 1, 0, 0, 0, 0});
+    stimulus.push_status(0);
+    drain("signed compare");
+  endtask
+
+  // Term 0 alone: -256 to 16 signed, on column 3 coded at offset 12 of a
+  // stride-32 page whose records carry codes 0 to 31. Taken as two's
+  // complement the codes 0 to 16 would qualify. A code compares unsigned, so
+  // none does.
+  task automatic signed_coded_column();
+    program_t    predicate;
+    bit [255:0]  data;
+    bit [31:0]   page_id;
+    bit [256:0]  trailer;
+    int          records;
+    int unsigned rows_before;
+    int unsigned errors_before;
+
+    rows_before = reference.rows_observed;
+    errors_before = reference.errors;
+    predicate = stimulus.random_program(1'b0, 0);
+    predicate.slots[0] = pfe_reference::term_slot(32'hFFFF_FF00, 32'd16, 3'd3, 1'b0, 1'b0, 1'b1);
+    predicate.masks = '0;
+    predicate.masks[0] = 1;
+    stimulus.push_program(predicate, PROGRAM_BEATS);
+    stimulus.push_page_header(stimulus.fixed_schema(8'd2, 8'h08, 64'h1C18_1410_0C08_0400), 1'b0);
+    page_id = stimulus.source_q[$].data[63:32];
+    for (int b = 0; b < 32; b++) begin
+      data = random256();
+      data[8 * 12 +: 8] = 8'(b);
+      stimulus.push(data, b == 31);
+    end
+    stimulus.push_status(0);
+    captured_q.delete();
+    capture_on = 1'b1;
+    drain("signed bit on a coded column");
+    capture_on = 1'b0;
+
+    records = 0;
+    trailer = '0;
+    foreach (captured_q[i])
+      if (!captured_q[i][256])
+        records++;
+      else if (captured_q[i][7:0] == 8'hE1 && captured_q[i][63:32] == page_id)
+        trailer = captured_q[i];
+    if (records != 0 || trailer[95:64] != 32'd32 || trailer[127:96] != 32'd0)
+      fail($sformatf("signed bit on a coded column: %0d records qualified (trailer counts %0d of %0d), where codes compare unsigned and none does",
+                     records, trailer[127:96], trailer[95:64]));
+    $display("signed bit on a coded column: %0d of 32 records qualified", records);
+    report("signed bit on a coded column", rows_before, errors_before);
+  endtask
+
   // PACKET TYPES AND MALFORMED CASES
 
   task automatic test_packets();
@@ -502,6 +696,15 @@
 
     rows_before = reference.rows_observed;
     errors_before = reference.errors;
+    signed_sweep();
+    $display("signed compare: %0d cases, %0d of %0d records qualify", signed_cases, signed_records,
+             32 * signed_cases);
+    report("signed compare at the sign boundary", rows_before, errors_before);
+
+    signed_coded_column();
+
+    rows_before = reference.rows_observed;
+    errors_before = reference.errors;
     predicate = stimulus.accept_all_program();
     predicate.masks = '0;
     stimulus.push_program(predicate, PROGRAM_BEATS);
--- a/tb/pfe_tb_stimulus.svh
+++ b/tb/pfe_tb_stimulus.svh
@@ -452,7 +452,7 @@
             kept = 0;
             for (int r = 0; r < records; r++) begin
               columns = pfe_reference::record_columns(data, stride, r, schema.coded, schema.offsets);
-              if (pfe_reference::qualifies(plan_program, columns)) begin
+              if (pfe_reference::qualifies(plan_program, columns, schema.coded)) begin
                 if (kept < room)
                   kept++;
                 else
--- a/tests/cases/vectors_in.hex
+++ b/tests/cases/vectors_in.hex
@@ -641,4 +641,64 @@
 051637b09f9201625cb08595f97cf83c2a196074a11390b56606061e3f79f8f1f
 1ea17b4ebb826a9a4c39db641253302722d571136f87d8a6ee717453c936dd421
 10000000000000000000000000000000000000000000000007a2d103000000004
+0a05481e9692a7f8704ce759dd490d95bc4a1323baf699ab45836e1f258af1d02
+00000002300000064ffffff9c0023800000007fffffff00237fffffff80000000
+000000023800000008000000000337fffffff00000000002b8000000080000000
+000000000ffffffff000000000000ffffffff00000000000300000064ffffff9c
+10000000000080004000200010000ffffffff000000000000ffffffff00000000
+04a585cff0e6d7d48a32803cd60e941271c1814100c080400b4ee103100000201
+0bfcefa58d97be4a62bf4e98d4c8e5baf7fffffffc5e6d940295a81f1b618ba24
+0c7b39983b434007759d16ecc7d397b52800000006663793ba590c4082367c634
+036a65d9b27d8c20f3fb09ecd5e3d4ea9000000001340447c883fce4208b9f1c7
+098bdb3fe6d17990545d29b4996d8b096ffffffff7193fbcb656df212e8dfecee
+0979a3a3714c4e0b75736de8ae67c861f00000001ecf33b4156840711dbf8c179
+0be2bbefb8e605210d901ca69eae3bc69ffffff9bc6e6ee060e079ae19c63b4bb
+02ef0354c062a069810ad20610216e70effffff9c2d195eccf29cca1b784c95c8
+082e0f9008ab7ea90b6afd65166fa572e00000064b865db0731b9c11f47509896
+08e8a711e4396c402ae6be8c8eb9c15ef00000065f92a2183b2bc9302457657a9
+01238bd4d3dcd2cae769eb19c6531d39f000000c81afa92bede78c8fa626169ab
+1a12265c806cbf85a9a89196faf964a13000000ff500d9c64bbee3b12ba0420bc
+052f14880257e702de9d00778697a69721c1814100c08040097e9103200080201
+0b1c9b79e04527d03e7e1347eee418cf67fffffffa867af81c5630eb95852340e
+050d58a7a885a4d1cc314c86e02918e15800000005134adfa7069fb109ef06be9
+0c24dff4af1dd727bb1c01af4645c68b300000000baa34a38e2246d2eeb6f22d5
+0afbc92e0dab3671972564b4daeff4a20ffffffff957267190d1addebbb541b22
+0db933aed1f8f680ebc5a67a367fb8ac00000000118ebd7e0a694f6f1b0b6cbf3
+0c66ab30def2eafb4ea37be8c02f22376ffffff9be18cc7b8fe93a20d90c0a0f3
+0678d764a2cf2b34459262df9f8e23c35ffffff9c6890868b987c769b8e9a2140
+084348bb74917ea77ceac1c0ff0a7157a0000006424a69fd50a652b4fbc003cde
+091fd3e7bc9dec31a2a8b666da53578c10000006569332f079cd3c6abb37ec841
+0419ddbab9879c997fa0ada2ccf99874e000000c84b2fe095b91b3462781b0e13
+1f0b491ca8a01ca20640b2742e1c21905000000ff08f081efade9c982bdbd955a
+10000000000000000000000000000000000000000000000002b9e103300000004
+0e64c738e6111cdea37f368ed0b67c6fca9021993d0134164a39f607407455b02
+00000002300000064ffffff9c0023800000007fffffff00237fffffff80000000
+000000023800000008000000000337fffffff00000000002b8000000080000000
+000000000ffffffff000000000000ffffffff00000000000300000064ffffff9c
+10000000000000040002000100000ffffffff000000000000ffffffff00000000
+0ca97dbdb8331b8cad3a4be0665e6a9221c1814100c0804009ad0103400000201
+09aeca9fa143e7b40a470701fe501b2237fffffff2027f971a9c5c7eff78865de
+0baae74927d3a8b99644ebd9742affb31800000009dafb721f4691051969bcb6f
+0a2321c58d79fd56028dab3994a69507300000000a052e8eecdc47a430894d720
+002420a57f72aba97416511521ff58a4effffffff63623ab544d25af8efa03cb2
+01b5b8b42d7851a24cbc153ffec805e3a00000001d562936c1e9da062f8630dc3
+00aa1609e3cd6a48bc84f2e4d3da8925affffff9b26be800cf25aca0077cc4eea
+00995e99fba535f0a18b54a28ee831864ffffff9c1bb8668a14766d31398ebf7c
+0d0ad200d2583c9ac6a39a4d540938da5000000641d31e0dda8560654943ba0ff
+0f99d92cf63b81ea6e8fdb6b5cc412b51000000650ccd73b71d3204ea58c85e0c
+092f9b20a894b2cf128c36aed393691d6000000c89fc69db89d389161cb477af2
+1d426d1745a2eb2a02bedb014f1d20a5e000000fffbed7cede019ab327d45c3e3
+09fb84b9ee668f89e6d6c8cd857cdad451c1814100c080400ab45103500080201
+01209d947db20897987b578f6537338617fffffffab12a8c690aa293bcc18a763
+0cee4623503e27281f4c9aa350cbf7c1680000000cefd0461a103ea49ee47044b
+0a9a9af10df07a303002b2069164d995f000000001973fd5f4c43fa7c9353129b
+09f4685c3eebb14649764e45c4e140882ffffffff47fac1eabdfc96ab0c2dcdc1
+0cff9bc021e030ef5621aca2475690b3f00000001c8da380cc21e844ef25cd46a
+0202910e1c74a8c85aa5ce169a4233b0bffffff9b393559cea51db138f6bc15a1
+0df2f8e0f5db49268062b63bdf05cb51affffff9ce2b05b5580612dda827c2491
+027c3076cac1391bfcfc3fc7e6e50a98200000064182ad37f7241e465b59b21ef
+05418106736065e21d26ca801c26c6caa000000655f8bfde61d249fb546584463
+001e744e49d48f9bcf0af3fb63914a0ed000000c8241004ed9ed7cb37ec1e05c0
+1688d38d720930b91a42266715bdc2be4000000ffd7078226b53f65603ae5f0f8
+100000000000000000000000000000000000000000000000070a3103600000004
 80000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/vectors_out.hex
+++ b/tests/cases/vectors_out.hex
@@ -97,19 +97,9 @@
 100000000000000000000000000000000000000000000000c95541013000000e1
 10000000800000002000000000000004e0000006000000010d5e3101400000be2
 100000000000000000000000000000000000000000000000475551015000000e1
-0e32a9e7b92b7563015abe5b815abe5b8e32a9e7b15abe5b8e32a9e7be32a9e7b
-0f22343ef2614e7e78735580687355806f22343ef87355806f22343eff22343ef
-07167c7b9693e6d5d49ec713d49ec713d7167c7b949ec713d7167c7b97167c7b9
-03e3696cc616a43de7d9062f57d9062f53e3696cc7d9062f53e3696cc3e3696cc
-081823d60d69871bc5f12a09d5f12a09d81823d605f12a09d81823d6081823d60
-0532c973573aa11076458ce096458ce09532c97356458ce09532c9735532c9735
-0f1c75fdfb0fb4bc8a7473852a7473852f1c75fdfa7473852f1c75fdff1c75fdf
-09f80be1337a6437b4c05c1fb4c05c1fb9f80be134c05c1fb9f80be139f80be13
-094cd826d4d7ab56d6d1e121d6d1e121d94cd826d6d1e121d94cd826d94cd826d
-09d1907e25a450d23795972a8795972a89d1907e2795972a89d1907e29d1907e2
-1000000000000000000000000000000000000000a000000147cc21016000000e1
+10000000000000000000000000000000000000000000000147cc21016000000e1
 1000000000000000000000000000000000000000000000005fd0e1017000000e1
-1000000080000000300000000000000580000007d000000136ff6101800000be2
+10000000800000003000000000000004e0000007d000000136ff6101800000be2
 0f85ea4266c96edfa909311edf85ea4263d14524816e3e3803d145248f85ea426
 0b3574c277cb100288c09786bb3574c278e2a1e1a4eac98d68e2a1e1ab3574c27
 100000000000000000000000000000000000000020000000468211019000000e1
@@ -121,7 +111,7 @@
 0f233f69253655c69be9f0a63bea7c879309944e253655c6953655c695994a1a1
 0b3cfb7105b73ee9aa4401dab8e65e4cf1cf3d1795b73ee9a5b73ee9a744ab1fc
 1000000000000000000000000000000000000000400000004c3b2101b000000e1
-10000000800000004000000000000006000000089000000169d90101c00000be2
+10000000800000004000000000000005600000089000000169d90101c00000be2
 0bd3caa1f12fc0ebb12fc0ebb832fff686edfbaf9320a22789b0bca1606839eb9
 0f837a7d6354fc5f4354fc5f434890f5922329623246de65112bccdcb9cc9af4e
 0e9f9fa5b5c3e8ccb5c3e8ccb29e145340c9e26332f172edb2b711343d20b5d59
@@ -146,7 +136,7 @@
 03e2e676190120ea156b2a3e4f8985df305628748fc2222d29d7cd4f63e2e6761
 03f637df1fa01208b8f036fbebafd78e26b82ed5cf1878d5f4ba955f33f637df1
 100000000000000000000000000000000000000090000000abdba101f000000e1
-100000008000000050000000000000075000000a10000001978bf102000000be2
+10000000800000005000000000000006b000000a10000001978bf102000000be2
 05f85a9fd96b2853f97e7ee292a5786c07356417400000064d4a9efeb8fedf0c0
 03ccc6aa67012192e5a58001fd254eddb5e494e6100000065d739ac080d34845d
 0711dd9d416973b75d9f050124db8a26b8bf1714600000095a516c874b00c3046
@@ -158,17 +148,17 @@
 077d3731c6d6a8c99b4e393008dec47f03bf802010000005a87bf36289e024117
 081dd51f79d9830d78519e3012b7694064fa3e7be0000015082accce8753e7feb
 1000000000000000000000000000000000000000a0000000e61481021000000e1
-10000000800000006000000000000007f000000af0000001a2dcd102200000be2
+100000008000000060000000000000075000000af0000001a2dcd102200000be2
 1000000000000000000000000000000000000000000000000da571023000002e1
 1000000000000000000000000000000000000000000000000594a1024000002e1
 1000000000000000000000000000000000000000000000000990f1025000002e1
 0070e4f04070e4f04070e4f04070e4f04070e4f04070e4f04070e4f04070e4f04
 0abf6e6e2abf6e6e2abf6e6e2abf6e6e2abf6e6e2abf6e6e2abf6e6e2abf6e6e2
 10000000000000000000000000000000000000002000000028cd21026000000e1
-100000008000000070000000600000081000000b10000001e1a5b102700000be2
-100000008000000070000000700000081000000b10000001ef007102800000be2
-100000008000000070000000700000081000000b10000001e47b6102900000be2
-100000008000000090000000a00000081000000b10000001edbdd102a00000be2
+100000008000000070000000600000077000000b10000001e1a5b102700000be2
+100000008000000070000000700000077000000b10000001ef007102800000be2
+100000008000000070000000700000077000000b10000001e47b6102900000be2
+100000008000000090000000a00000077000000b10000001edbdd102a00000be2
 099a994a05c8f8d9b99a994a05c8f8d9b99a994a05c8f8d9b99a994a05c8f8d9b
 0e182532d98643016e182532d98643016e182532d98643016e182532d98643016
 0df724cd6a9221f7bdf724cd6a9221f7bdf724cd6a9221f7bdf724cd6a9221f7b
@@ -178,7 +168,7 @@
 0e837148649e22959e837148649e22959e837148649e22959e837148649e22959
 050440b2d397f897450440b2d397f897450440b2d397f897450440b2d397f8974
 100000000000000000000000000000000000000080000000865be102b000000e1
-1000000080000000b0000000b00000089000000b90000001fc60d102c00000be2
+1000000080000000b0000000b0000007f000000b90000001fc60d102c00000be2
 0f13ea506f13ea5065adfbc95f13ea5060f310078f13ea5060f310078f13ea506
 05d93c2195d93c21982fad2a15d93c2191127016f5d93c2191127016f5d93c219
 0de1f35fbde1f35fbe92caccbde1f35fb724a0208de1f35fb724a0208de1f35fb
@@ -436,7 +426,7 @@
 095133e4295133e425ad30b9d95133e423f81fe0895133e423f81fe0895133e42
 0d8bc63f8d8bc63f8f0d3c098d8bc63f8f397fffdd8bc63f8f397fffdd8bc63f8
 1000000000000000000000000000000000000010000000100716d102d000000e1
-10000000c0000000c0000000b00000189000001b90000002062e2102e00000be2
+10000000c0000000c0000000b0000017f000001b90000002062e2102e00000be2
 0c90a9f13c90a9f13c90a9f13c90a9f13c90a9f13c90a9f130e897dfbc90a9f13
 00ed26b730ed26b730ed26b730ed26b730ed26b730ed26b73623c6d340ed26b73
 00d2191f50d2191f50d2191f50d2191f50d2191f50d2191f558887efd0d2191f5
@@ -470,5 +460,26 @@
 0253302722533027225330272253302722533027225330272bffe5a3e25330272
 0b826a9a4b826a9a4b826a9a4b826a9a4b826a9a4b826a9a487f664c2b826a9a4
 1000000000000000000000000000000000000002000000020d75e102f000000e1
-10000000d0000000c0000000b000001a9000001d9000000217a2d103000000be2
+10000000d0000000c0000000b0000019f000001d9000000217a2d103000000be2
+0bfcefa58d97be4a62bf4e98d4c8e5baf7fffffffc5e6d940295a81f1b618ba24
+0c7b39983b434007759d16ecc7d397b52800000006663793ba590c4082367c634
+036a65d9b27d8c20f3fb09ecd5e3d4ea9000000001340447c883fce4208b9f1c7
+098bdb3fe6d17990545d29b4996d8b096ffffffff7193fbcb656df212e8dfecee
+0979a3a3714c4e0b75736de8ae67c861f00000001ecf33b4156840711dbf8c179
+0be2bbefb8e605210d901ca69eae3bc69ffffff9bc6e6ee060e079ae19c63b4bb
+02ef0354c062a069810ad20610216e70effffff9c2d195eccf29cca1b784c95c8
+082e0f9008ab7ea90b6afd65166fa572e00000064b865db0731b9c11f47509896
+08e8a711e4396c402ae6be8c8eb9c15ef00000065f92a2183b2bc9302457657a9
+01238bd4d3dcd2cae769eb19c6531d39f000000c81afa92bede78c8fa626169ab
+0a12265c806cbf85a9a89196faf964a13000000ff500d9c64bbee3b12ba0420bc
+1000000000000000000000000000000000000000b0000000bb4ee1031000000e1
+100000000000000000000000000000000000000000000000b97e91032000000e1
+10000000d0000000d0000000b000001aa000001ef000000232b9e103300000be2
+0baae74927d3a8b99644ebd9742affb31800000009dafb721f4691051969bcb6f
+002420a57f72aba97416511521ff58a4effffffff63623ab544d25af8efa03cb2
+00aa1609e3cd6a48bc84f2e4d3da8925affffff9b26be800cf25aca0077cc4eea
+00995e99fba535f0a18b54a28ee831864ffffff9c1bb8668a14766d31398ebf7c
+100000000000000000000000000000000000000040000000b9ad01034000000e1
+100000000000000000000000000000000000000000000000bab451035000000e1
+10000000d0000000e0000000b000001ae000002050000002570a3103600000be2
 80000000000000000000000000000000000000000000000000000000000000000
