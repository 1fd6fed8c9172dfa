// One predicate term with its own copy of the term fields.
module pfe_term (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [69:0]  slot,
  input  logic [255:0] columns,
  output logic         result
);

  // TERM FIELDS
  logic        field_clk;
  logic [31:0] low_bound;      // a
  logic [31:0] high_bound;     // b
  logic [7:0]  column_select;  // one-hot column
  logic        equality;
  logic        negate;
  // verilator lint_off UNUSEDSIGNAL
  logic        signed_compare; // stored only
  // verilator lint_on UNUSEDSIGNAL

  pfe_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    low_bound <= slot[31:0];
    high_bound <= slot[63:32];
    column_select <= 8'b0000_0001 << slot[66:64];
    equality <= slot[67];
    negate <= slot[68];
    signed_compare <= slot[69];
  end

  // COLUMN SELECT
  // The column field is kept one-hot, so each select flop drives 32 gates
  // and the select tree stays shallow in front of the compare.
  logic [31:0] value;

  always_comb begin
    value = '0;
    for (int c = 0; c < 8; c++)
      value = value | ({32{column_select[c]}} & columns[32*c +: 32]);
  end

  // COMPARE
  // Bits 30 to 0 are compared in a five-level tree, and bit 31 joins at the
  // end, so a sign inversion of both operands costs one XOR off the long path.
  function automatic logic greater(input logic [30:0] lhs, input logic [30:0] rhs);
    logic [31:0] above;
    logic [31:0] equal;
    above = {1'b0, lhs & ~rhs};
    equal = {1'b1, ~(lhs ^ rhs)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        above[i] = above[i + width] | (equal[i + width] & above[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return above[0];
  endfunction

  logic above_low;
  logic below_high;
  logic in_range;
  logic masked_equal;

  assign above_low = (value[31] & !low_bound[31])
                     | ((value[31] == low_bound[31]) & !greater(low_bound[30:0], value[30:0]));
  assign below_high = (!value[31] & high_bound[31])
                      | ((value[31] == high_bound[31]) & !greater(value[30:0], high_bound[30:0]));
  assign in_range = above_low & below_high;
  assign masked_equal = ((value ^ low_bound) & high_bound) == 32'd0;

  assign result = negate ^ (equality ? masked_equal : in_range);

endmodule
