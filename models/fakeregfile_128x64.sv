// Behavioural model of the fakeregfile_128x64 two-clock register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // WRITE PORT
  // wmask_in is a per-bit write enable: a bit is written where its mask bit
  // is 1 and keeps its old value where it is 0.
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // rdata_out changes only after an edge with ren_in high and holds otherwise.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
