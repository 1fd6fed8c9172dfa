// Reset synchronizer giving a synchronous reset and an asynchronously cleared port enable.
module pfe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic port_enable
);

  // SYNCHRONOUS RESET
  pfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (!reset_n_in),
    .data_out (reset)
  );

  // PORT ENABLE
  // The only asynchronous reset in the block. It drops the port handshake as
  // soon as the raw reset falls, and its D input is still 0 when the raw reset
  // is released, so the release cannot make it metastable.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      port_enable <= 1'b0;
    else
      port_enable <= !reset;
  end

endmodule
