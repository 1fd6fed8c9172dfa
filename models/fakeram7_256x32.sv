// Behavioural model of the fakeram7_256x32 single-port SRAM macro.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];

  // A write replaces the word and leaves rd_out as it was. A read updates
  // rd_out after the edge that captured the address, and rd_out holds while
  // ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
