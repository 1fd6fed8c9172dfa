// Predicate lane with its own program copy and edge 2 and edge 3 registers.
module pfe_lane #(
  parameter int TERMS = 11
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,

  // SPLITTER
  input  logic         split_valid,
  input  logic [9:0]   split_tag,
  input  logic [255:0] split_columns,
  input  logic         split_program,
  input  logic [2:0]   split_program_beat,

  // COMPACTOR
  output logic         lane_qualify_next,
  output logic [9:0]   lane_tag,
  output logic [255:0] lane_columns
);

  localparam int MASK_BEAT = TERMS / 3;
  localparam int MASK_SLOT = TERMS % 3;

  // EDGE 2 INPUT
  logic         input_clk;
  logic         input_valid;
  logic         input_program;
  logic [255:0] input_columns;
  logic [9:0]   input_tag;
  logic [2:0]   input_beat;

  pfe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (advance & (split_valid | split_program)),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_columns <= split_columns;
    input_tag <= split_tag;
    input_beat <= split_program_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_program <= 1'b0;
    end else if (advance) begin
      input_valid <= split_valid;
      input_program <= split_program;
    end
  end

  // TERMS
  // Term t sits in slot t mod 3 of program beat t / 3. A program beat loads
  // at edge 3, so the entry behind it is judged by the new fields. Each term
  // registers its own operand beside the input columns.
  logic [TERMS-1:0] term_match;
  logic [TERMS-1:0] term_negate;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    pfe_term u_term (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (advance & input_program & (input_beat == 3'(t / 3)) & !reset),
      .slot          (input_columns[80*(t%3) +: 70]),
      .input_clk     (input_clk),
      .split_columns (split_columns),
      .match         (term_match[t]),
      .invert        (term_negate[t])
    );
  end

  // PRODUCT MASKS
  logic                 mask_clk;
  logic                 mask_load;
  logic [3:0][TERMS-1:0] product_mask;

  assign mask_load = advance & input_program & (input_beat == 3'(MASK_BEAT));

  pfe_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (reset | mask_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  // SUM OF PRODUCTS
  logic [3:0] product;
  logic       predicate;

  for (genvar p = 0; p < 4; p++) begin : g_product
    always_ff @(posedge mask_clk) begin
      if (reset)
        product_mask[p] <= '0;
      else
        product_mask[p] <= input_columns[80*MASK_SLOT + 16*p +: TERMS];
    end

    // A term passes a product when it is not in the product, or when its
    // match differs from its negate bit. Both cases come from registers, so
    // the match reaches the product through one AND-OR rather than an XOR.
    logic [TERMS-1:0] pass_on_match;
    logic [TERMS-1:0] pass_on_miss;

    assign pass_on_match = ~product_mask[p] | ~term_negate;
    assign pass_on_miss = ~product_mask[p] | term_negate;
    assign product[p] = (|product_mask[p]) & (&((term_match & pass_on_match) | (~term_match & pass_on_miss)));
  end

  assign predicate = |product;
  assign lane_qualify_next = input_valid & ((input_tag[9:8] != 2'd0) | predicate);

  // EDGE 3 OUTPUT
  logic output_clk;

  pfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance & input_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The qualify bit is registered in the compactor.
  always_ff @(posedge output_clk) begin
    lane_columns <= input_columns;
    lane_tag <= input_tag;
  end

endmodule
