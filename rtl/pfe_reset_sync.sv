// Reset synchronizer giving a synchronous reset and the port enable.
module pfe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset,
  output logic port_enable
);

  // SYNCHRONIZER
  logic reset_synchronized;

  pfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (!reset_n_in),
    .data_out (reset_synchronized)
  );

  // RESET AND PORT ENABLE
  // Both flops take the synchronizer's output, so they change on the same
  // edge: the port closes on the edge after which the logic behind it sees
  // reset, and opens on the edge after which it no longer does. The raw reset
  // reaches no register but the synchronizer's first stage.
  always_ff @(posedge clk) begin
    reset <= reset_synchronized;
    port_enable <= !reset_synchronized;
  end

endmodule
