// Behavioural model of the ASAP7 clock gate for our own simulations.
// verilator lint_off DECLFILENAME
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Transparent while the clock is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule

// Behavioural model of the ASAP7 plain flop for our own simulations.
module DFFHQNx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK)
    QN <= !D;

endmodule
