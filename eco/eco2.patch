--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -96,7 +96,7 @@
 [66:64]  column    column compared, 0 to 7
 [67]     kind      0 range, 1 masked equality
 [68]     negate    invert the term's result
-[69]     signed    reserved for signed compare; stored, no effect in this revision
+[69]     signed    range compare in two's complement
 [79:70]            reserved
 ======== ========= ===================================================
 
@@ -104,13 +104,17 @@
 
 For a record with column value x, term t is:
 
-- range: ``a <= x`` and ``x <= b``, unsigned;
-- masked equality: ``((x ^ a) & b) == 0``;
+- range: ``a <= x`` and ``x <= b``, unsigned, or with ``a``, ``x`` and ``b``
+  taken as 32-bit two's-complement values when signed is set;
+- masked equality: ``((x ^ a) & b) == 0``, whatever the signed bit;
 
 inverted when negate is set. Product p is the AND of the terms whose bits are
 set in mask p, and is false when mask p is zero. A record qualifies when any
 product is true. Codes are compared as their zero-extended values, which the
-order-preserving dictionaries make meaningful.
+order-preserving dictionaries make meaningful. A code is never negative, so a
+signed term on a coded column with bounds from 0 to 255 gives the unsigned
+result. Bounds outside that range compare in two's complement there too, and
+the predicate compiler must not rely on them.
 
 Each payload beat loads its slots into every lane as it passes, so records of
 packets accepted before the program are evaluated with the old slots and those
--- a/rtl/pfe_term.sv
+++ b/rtl/pfe_term.sv
@@ -17,9 +17,7 @@
   logic [7:0]  column_select;  // one-hot column
   logic        equality;
   logic        negate;
-  // verilator lint_off UNUSEDSIGNAL
-  logic        signed_compare; // stored only
-  // verilator lint_on UNUSEDSIGNAL
+  logic        signed_compare_n; // two's complement range compare, complement
 
   pfe_clock_gate u_field_gate (
     .clk         (clk),
@@ -34,7 +32,7 @@
     column_select <= 8'b0000_0001 << slot[66:64];
     equality <= slot[67];
     negate <= slot[68];
-    signed_compare <= slot[69];
+    signed_compare_n <= !slot[69] | slot[67];
   end
 
   // COLUMN SELECT
@@ -72,12 +70,31 @@
   logic in_range;
   logic masked_equal;
 
-  assign above_low = (value[31] & !low_bound[31])
-                     | ((value[31] == low_bound[31]) & !greater(low_bound[30:0], value[30:0]));
-  assign below_high = (!value[31] & high_bound[31])
-                      | ((value[31] == high_bound[31]) & !greater(value[30:0], high_bound[30:0]));
+  // SIGN
+  // A signed range compare inverts bit 31 on both sides, which maps two's
+  // complement order onto unsigned order. A code is zero-extended, so it is
+  // never negative, and code bounds give the unsigned result unchanged. Bit 31
+  // is inverted wherever it is used, so that the inversion can sit on the
+  // register outputs, and the signed bit is held clear for masked equality,
+  // so that its mask keeps bit 31. The bit is stored inverted, like the
+  // operand, so that the scan flop's inverting output gives it.
+  logic signed_range;
+  logic value_sign;
+  logic low_sign;
+  logic high_sign;
+
+  assign signed_range = !signed_compare_n;
+  assign value_sign = value[31] ^ signed_range;
+  assign low_sign = low_bound[31] ^ signed_range;
+  assign high_sign = high_bound[31] ^ signed_range;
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
