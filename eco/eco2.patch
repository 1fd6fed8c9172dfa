--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -98,7 +98,7 @@
 [66:64]  column    column compared, 0 to 7
 [67]     kind      0 range, 1 masked equality
 [68]     negate    invert the term's result
-[69]     signed    reserved for signed compare; stored, no effect in this revision
+[69]     signed    range compare of a raw column in two's complement
 [79:70]            reserved
 ======== ========= ===================================================
 
@@ -106,13 +106,16 @@
 
 For a record with column value x, term t is:
 
-- range: ``a <= x`` and ``x <= b``, unsigned;
-- masked equality: ``((x ^ a) & b) == 0``;
+- range: ``a <= x`` and ``x <= b``, unsigned, or with ``a``, ``x`` and ``b``
+  taken as 32-bit two's-complement values when signed is set and the column is
+  raw in the record's page;
+- masked equality: ``((x ^ a) & b) == 0``, whatever the signed bit;
 
 inverted when negate is set. Product p is the AND of the terms whose bits are
 set in mask p, and is false when mask p is zero. A record qualifies when any
 product is true. Codes are compared as their zero-extended values, which the
-order-preserving dictionaries make meaningful.
+order-preserving dictionaries make meaningful, so a term on a coded column
+compares unsigned whatever its signed bit.
 
 Each payload beat loads its slots into every lane as it passes, so records of
 packets accepted before the program are evaluated with the old slots and those
--- a/rtl/pfe.sv
+++ b/rtl/pfe.sv
@@ -43,6 +43,7 @@
   logic [3:0][255:0] split_columns;
   logic              split_program;
   logic [2:0]        split_program_beat;
+  logic [7:0]        page_flags;
   logic [3:0]        lane_qualify_next;
   logic [3:0][9:0]   lane_tag;
   logic [3:0][255:0] lane_columns;
@@ -142,13 +143,20 @@
     .split_tag          (split_tag),
     .split_columns      (split_columns),
     .split_program      (split_program),
-    .split_program_beat (split_program_beat)
+    .split_program_beat (split_program_beat),
+    .page_flags         (page_flags)
   );
 
   // PREDICATE LANES
+  // The first lane's sign inversions serve every lane.
+  // verilator lint_off UNUSEDSIGNAL
+  logic [3:0][TERMS-1:0] lane_flip_next;
+  // verilator lint_on UNUSEDSIGNAL
+
   for (genvar i = 0; i < 4; i++) begin : g_lane
     pfe_lane #(
-      .TERMS (TERMS)
+      .TERMS       (TERMS),
+      .SIGN_SOURCE (i == 0)
     ) u_lane (
       .clk                (clk_core),
       .reset              (reset_core),
@@ -159,6 +167,9 @@
       .split_columns      (split_columns[i]),
       .split_program      (split_program),
       .split_program_beat (split_program_beat),
+      .page_flags         (page_flags),
+      .shared_flip_next   (lane_flip_next[0]),
+      .lane_flip_next     (lane_flip_next[i]),
       .lane_qualify_next  (lane_qualify_next[i]),
       .lane_tag           (lane_tag[i]),
       .lane_columns       (lane_columns[i])
--- a/rtl/pfe_lane.sv
+++ b/rtl/pfe_lane.sv
@@ -1,6 +1,7 @@
 // Predicate lane with its own program copy and edge 2 and edge 3 registers.
 module pfe_lane #(
-  parameter int TERMS = 11
+  parameter int TERMS = 11,
+  parameter bit SIGN_SOURCE = 1'b0
 ) (
   input  logic         clk,
   input  logic         reset,
@@ -13,6 +14,9 @@
   input  logic [255:0] split_columns,
   input  logic         split_program,
   input  logic [2:0]   split_program_beat,
+  input  logic [7:0]   page_flags,
+  input  logic [TERMS-1:0] shared_flip_next,
+  output logic [TERMS-1:0] lane_flip_next,
 
   // COMPACTOR
   output logic         lane_qualify_next,
@@ -60,20 +64,35 @@
   // registers its own operand beside the input columns.
   logic [TERMS-1:0] term_match;
   logic [TERMS-1:0] term_negate;
+  logic [TERMS-1:0] term_flip_next;
+  logic [TERMS-1:0] flip_n;     // edge 2 sign inversion, complement
 
   for (genvar t = 0; t < TERMS; t++) begin : g_term
-    pfe_term u_term (
+    pfe_term #(
+      .SIGN_SOURCE (SIGN_SOURCE)
+    ) u_term (
       .clk           (clk),
       .scan_en       (scan_en),
       .load          (advance & input_program & (input_beat == 3'(t / 3)) & !reset),
       .slot          (input_columns[80*(t%3) +: 70]),
       .input_clk     (input_clk),
       .split_columns (split_columns),
+      .page_flags    (page_flags),
+      .sign_flip     (!flip_n[t]),
+      .sign_flip_next (term_flip_next[t]),
       .match         (term_match[t]),
       .invert        (term_negate[t])
     );
   end
 
+  // Each lane registers the first lane's sign inversions beside its own
+  // operands. They are stored inverted, so that the scan flop's inverting
+  // output gives them.
+  always_ff @(posedge input_clk)
+    flip_n <= ~shared_flip_next;
+
+  assign lane_flip_next = term_flip_next;
+
   // PRODUCT MASKS
   logic                 mask_clk;
   logic                 mask_load;
--- a/rtl/pfe_term.sv
+++ b/rtl/pfe_term.sv
@@ -1,11 +1,16 @@
 // One predicate term with its own copy of the term fields.
-module pfe_term (
+module pfe_term #(
+  parameter bit SIGN_SOURCE = 1'b0
+) (
   input  logic         clk,
   input  logic         scan_en,
   input  logic         load,
   input  logic [69:0]  slot,
   input  logic         input_clk,
   input  logic [255:0] split_columns,
+  input  logic [7:0]   page_flags,
+  input  logic         sign_flip,
+  output logic         sign_flip_next,
   output logic         match,
   output logic         invert
 );
@@ -17,9 +22,7 @@
   logic [7:0]  column_select;  // one-hot column
   logic        equality;
   logic        negate;
-  // verilator lint_off UNUSEDSIGNAL
-  logic        signed_compare; // stored only
-  // verilator lint_on UNUSEDSIGNAL
+  logic        signed_compare_n; // two's complement range compare, complement
 
   pfe_clock_gate u_field_gate (
     .clk         (clk),
@@ -34,7 +37,15 @@
     column_select <= 8'b0000_0001 << slot[66:64];
     equality <= slot[67];
     negate <= slot[68];
-    signed_compare <= slot[69];
+  end
+
+  // Only the first lane's terms keep the signed bit, since their sign
+  // inversions serve every lane.
+  if (SIGN_SOURCE) begin : g_sign
+    always_ff @(posedge field_clk)
+      signed_compare_n <= !slot[69] | slot[67];
+  end else begin : g_no_sign
+    assign signed_compare_n = 1'b1;
   end
 
   // COLUMN SELECT
@@ -72,12 +83,33 @@
   logic in_range;
   logic masked_equal;
 
-  assign above_low = (value[31] & !low_bound[31])
-                     | ((value[31] == low_bound[31]) & !greater(low_bound[30:0], value[30:0]));
-  assign below_high = (!value[31] & high_bound[31])
-                      | ((value[31] == high_bound[31]) & !greater(value[30:0], high_bound[30:0]));
+  // SIGN
+  // A signed range compare inverts bit 31 on both sides, which maps two's
+  // complement order onto unsigned order. A coded column compares its
+  // zero-extended code unsigned, so the inversion is held off when the term's
+  // column is coded in the record's page. Every lane holds the same program
+  // and the records of one beat come from one page, so the first lane computes
+  // the inversion from the page's schema flags, and each lane registers it
+  // beside its own operands (sign_flip). It is held clear for masked
+  // equality, so that the mask keeps bit 31.
+  logic coded_column;
+  logic value_sign;
+  logic low_sign;
+  logic high_sign;
+
+  assign coded_column = |(column_select & page_flags);
+  assign sign_flip_next = !signed_compare_n & !coded_column;
+  assign value_sign = value[31] ^ sign_flip;
+  assign low_sign = low_bound[31] ^ sign_flip;
+  assign high_sign = high_bound[31] ^ sign_flip;
+
+  assign above_low = (value_sign & !low_sign)
+                     | ((value_sign == low_sign) & !greater(low_bound[30:0], value[30:0]));
+  assign below_high = (!value_sign & high_sign)
+                      | ((value_sign == high_sign) & !greater(value[30:0], high_bound[30:0]));
   assign in_range = above_low & below_high;
-  assign masked_equal = ((value ^ low_bound) & high_bound) == 32'd0;
+  assign masked_equal = (({value_sign, value[30:0]} ^ {low_sign, low_bound[30:0]})
+                         & {high_sign, high_bound[30:0]}) == 32'd0;
 
   // The lane applies the negate bit, folded into its product masks.
   assign match = equality ? masked_equal : in_range;
--- a/rtl/pfe_splitter.sv
+++ b/rtl/pfe_splitter.sv
@@ -29,7 +29,8 @@
   output logic [3:0][9:0]   split_tag,
   output logic [3:0][255:0] split_columns,
   output logic              split_program,
-  output logic [2:0]        split_program_beat
+  output logic [2:0]        split_program_beat,
+  output logic [7:0]        page_flags
 );
 
   localparam int PROGRAM_BEATS = (TERMS + 3) / 3;
@@ -199,6 +200,10 @@
     schema_byte_select <= header_byte_select;
   end
 
+  // Coded flags of the page whose data beat is at edge 1, straight from the
+  // schema register for the lanes' signed compare.
+  assign page_flags = schema_flags;
+
   // BEAT CLASSES
   logic page_header;
   logic page_data;
