`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int HOST_CHAIN = CHAINS - 1;
  int LENGTH [CHAINS];
  bit INVERTED [CHAINS];
  localparam int EXTRA = 128;               // bits checked beyond the longest chain
  localparam int CYCLES = LONGEST + EXTRA;

  logic         clk_core = 1'b0;
  logic         clk_host = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [255:0] host_tdata;
  logic         host_tlast;
  logic         host_tvalid;
  logic         page_tready;

  pfe dut (
    .clk_core    (clk_core),
    .clk_host    (clk_host),
    .rst_core_n  (1'b0),
    .rst_host_n  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .page_tdata  ('0),
    .page_tlast  (1'b0),
    .page_tvalid (1'b0),
    .page_tready (page_tready),
    .host_tdata  (host_tdata),
    .host_tlast  (host_tlast),
    .host_tvalid (host_tvalid),
    .host_tready (1'b0)
  );

  // CLOCKS
  // Both clocks run at 10 ns. The host clock is offset by 3 ns, because the
  // two domains are asynchronous and a chain must never depend on the other
  // clock.
  always #5 clk_core = !clk_core;
  initial begin
    #3;
    forever #5 clk_host = !clk_host;
  end

  // PATTERN
  // Each chain gets its own pseudo-random stream, so a chain that is too
  // long, too short or crossed with another one cannot match.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (chain + 1) ^ 32'(cycle) * 32'h85eb_ca6b;
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  task automatic shift(int first, int last, bit host);
    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      if (host)
        @(negedge clk_host);
      else
        @(negedge clk_core);
      for (int chain = first; chain <= last; chain++) begin
        if (cycle >= LENGTH[chain] && LENGTH[chain] > 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end
  endtask

  // SHIFT
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      LENGTH[chain] = int'(LENGTHS[32*chain +: 32]);
      INVERTED[chain] = INVERSIONS[chain];
    end

    fork
      shift(0, HOST_CHAIN - 1, 1'b0);
      shift(HOST_CHAIN, HOST_CHAIN, 1'b1);
    join

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: length %4d, %s, %4d bits checked, %0d errors: %s", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true", checked[chain], errors[chain],
                 (errors[chain] == 0 && checked[chain] > 0) ? "pass" : "FAIL");
        if (errors[chain] != 0 || checked[chain] == 0)
          failed++;
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS");
      else
        $display("SCAN SHIFT FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
