// One predicate term with its own copy of the term fields.
module pfe_term (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [69:0]  slot,
  input  logic         input_clk,
  input  logic [255:0] split_columns,
  output logic         match,
  output logic         invert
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
  // The operand is selected from the splitter's columns and registered with
  // the lane input at edge 2, so the compare starts from a flop. A record is
  // at least two beats behind the last program beat (a page header comes
  // between), so the column field it is selected by is already loaded.
  logic [31:0] selected;
  logic [31:0] value_n;    // edge 2 operand, complement
  logic [31:0] value;

  always_comb begin
    selected = '0;
    for (int c = 0; c < 8; c++)
      selected = selected | ({32{column_select[c]}} & split_columns[32*c +: 32]);
  end

  // Stored inverted, because the scan flops have only an inverting output and
  // the compare then takes QN with no inverter behind each flop.
  always_ff @(posedge input_clk)
    value_n <= ~selected;

  assign value = ~value_n;

  // COMPARE
  // Bits 30 to 0 are compared as one unsigned compare, which synthesis maps
  // onto the parallel-prefix carry tree, and bit 31 joins at the end, so a
  // sign inversion of both operands costs one XOR off the long path.
  function automatic logic greater(input logic [30:0] lhs, input logic [30:0] rhs);
    return lhs > rhs;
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

  // The lane applies the negate bit, folded into its product masks.
  assign match = equality ? masked_equal : in_range;
  assign invert = negate;

endmodule
