--- a/rtl/pfe_term.sv
+++ b/rtl/pfe_term.sv
@@ -15,9 +15,7 @@
   logic [7:0]  column_select;  // one-hot column
   logic        equality;
   logic        negate;
-  // verilator lint_off UNUSEDSIGNAL
-  logic        signed_compare; // stored only
-  // verilator lint_on UNUSEDSIGNAL
+  logic        signed_compare; // two's complement range compare
 
   pfe_clock_gate u_field_gate (
     .clk         (clk),
@@ -68,9 +66,22 @@
   logic in_range;
   logic masked_equal;
 
-  assign above_low = (value[31] & !low_bound[31])
+  // SIGN
+  // A signed range compare inverts bit 31 on both sides, which maps two's
+  // complement order onto unsigned order. Coded columns need no gating,
+  // because a code and its bounds all have bit 31 clear. Masked equality
+  // keeps the raw bits, because high_bound is its mask there.
+  logic value_sign;
+  logic low_sign;
+  logic high_sign;
+
+  assign value_sign = value[31] ^ signed_compare;
+  assign low_sign = low_bound[31] ^ signed_compare;
+  assign high_sign = high_bound[31] ^ signed_compare;
+
+  assign above_low = (value_sign & !low_sign)
                      | ((value[31] == low_bound[31]) & !greater(low_bound[30:0], value[30:0]));
-  assign below_high = (!value[31] & high_bound[31])
+  assign below_high = (!value_sign & high_sign)
                       | ((value[31] == high_bound[31]) & !greater(value[30:0], high_bound[30:0]));
   assign in_range = above_low & below_high;
   assign masked_equal = ((value ^ low_bound) & high_bound) == 32'd0;
