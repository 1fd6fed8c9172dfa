// Two-flop synchronizer for signals that cross between clock domains.
module pfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The kit's plain flop has only an inverting output. The second stage takes
  // the first stage's QN directly, so no gate sits between the stages and the
  // two inversions cancel at the output.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic first_stage_n;

    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK (clk),
      .D   (data_in[bit_index]),
      .QN  (first_stage_n)
    );

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK (clk),
      .D   (first_stage_n),
      .QN  (data_out[bit_index])
    );
  end

endmodule
