`timescale 1ns/1ps

module xcheck_tb;

  reg           clk_core = 1'b0;
  reg           clk_host = 1'b0;
  reg           rst_core_n = 1'b0;
  reg           rst_host_n = 1'b0;
  reg   [255:0] page_tdata;
  reg           page_tvalid;
  reg           page_tlast;
  wire          page_tready;
  wire  [255:0] host_tdata;
  wire          host_tvalid;
  wire          host_tlast;
  reg           host_tready;
  wire  [15:0]  scan_out;

  pfe dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .page_tdata  (page_tdata),
    .page_tvalid (page_tvalid),
    .page_tlast  (page_tlast),
    .page_tready (page_tready),
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .host_tdata  (host_tdata),
    .host_tvalid (host_tvalid),
    .host_tlast  (host_tlast),
    .host_tready (host_tready),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  always #0.4445 clk_core = !clk_core;
  initial begin
    #0.21;
    forever #0.5 clk_host = !clk_host;
  end

  // BEATS
  reg [256:0] beats [0:63];
  integer     beat_count = 0;
  integer     next_beat = 0;
  integer     unknown_edges = 0;
  integer     checked_edges = 0;
  reg         checking = 1'b0;
  reg         inject = 1'b0;

  task add(input [255:0] data, input last);
    begin
      beats[beat_count] = {last, data};
      beat_count = beat_count + 1;
    end
  endtask

  function [255:0] pattern(input integer seed);
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1)
        pattern[32 * i +: 32] = 32'h9E37_79B9 * (seed * 8 + i + 1);
    end
  endfunction

  // Accept-all program, a load of column 1, pages of each stride, a status read.
  localparam integer TERMS = 11;
  localparam integer PROGRAM_BEATS = (TERMS + 3) / 3;

  task build_traffic;
    integer j;
    integer s;
    reg [2:0] column;
    reg [255:0] data;
    begin
      add(256'h02, 1'b0);
      for (j = 0; j < PROGRAM_BEATS; j = j + 1) begin
        data = 0;
        for (s = 0; s < 3; s = s + 1)
          if (3 * j + s < TERMS) begin
            column = (3 * j + s) % 8;
            data[80 * s +: 80] = {10'b0, 3'b000, column, 32'hFFFF_FFFF, 32'h0};
          end
          else if (3 * j + s == TERMS)
            data[80 * s +: 80] = 80'h1;
        add(data, j == PROGRAM_BEATS - 1);
      end
      add({232'b0, 8'd0, 8'd1, 8'h03}, 1'b0);
      for (j = 0; j < 32; j = j + 1)
        add(pattern(100 + j), j == 31);
      for (j = 0; j < 3; j = j + 1) begin
        data = pattern(j);
        data[7:0] = 8'h01;
        data[15:8] = j;
        data[23:16] = 8'h02;
        data[127:64] = 64'h1C18_1410_0C08_0400;
        add(data, 1'b0);
        add(pattern(10 + j), 1'b0);
        add(pattern(20 + j), 1'b1);
      end
      add({192'b0, 32'hC0DE_0001, 24'b0, 8'h04}, 1'b1);
    end
  endtask

  // PAGE SOURCE
  always @(posedge clk_core) begin
    if (checking && page_tvalid === 1'b1 && page_tready === 1'b1)
      next_beat = next_beat + 1;
    if (!checking || next_beat >= beat_count) begin
      page_tvalid <= 1'b0;
      page_tdata <= 256'b0;
      page_tlast <= 1'b0;
    end else begin
      page_tvalid <= 1'b1;
      page_tdata <= beats[next_beat][255:0];
      page_tlast <= beats[next_beat][256];
    end
  end

  // HOST SINK
  integer host_edges = 0;
  integer host_beats = 0;

  always @(posedge clk_host) begin
    host_edges = host_edges + 1;
    if (checking && host_tvalid === 1'b1 && host_tready === 1'b1)
      host_beats = host_beats + 1;
    host_tready <= (host_edges % 7) != 3;
  end

  // KNOWN OUTPUTS
  always @(posedge clk_core)
    if (checking) begin
      checked_edges = checked_edges + 1;
      if (^page_tready === 1'bx) begin
        unknown_edges = unknown_edges + 1;
        if (unknown_edges <= 10)
          $display("xcheck: page_tready is %b at %0.3f ns", page_tready, $realtime);
      end
    end

  always @(posedge clk_host)
    if (checking) begin
      checked_edges = checked_edges + 1;
      if (^{host_tvalid, host_tlast} === 1'bx) begin
        unknown_edges = unknown_edges + 1;
        if (unknown_edges <= 10)
          $display("xcheck: host_tvalid %b, host_tlast %b at %0.3f ns", host_tvalid, host_tlast, $realtime);
      end
    end

  // MAIN
  integer cycles;

  initial begin
    inject = $test$plusargs("inject_x");
    page_tvalid = 1'b0;
    page_tdata = 256'b0;
    page_tlast = 1'b0;
    host_tready = 1'b0;
    build_traffic;

    repeat (40) @(posedge clk_host);
    rst_core_n = 1'b1;
    #0.3;
    rst_host_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;

    cycles = 0;
    while (cycles < 600) begin
      @(posedge clk_core);
      cycles = cycles + 1;
      // Fault injection: an unknown host_tlast for three host cycles.
      if (inject && cycles == 200)
        force dut.host_tlast = 1'bx;
      if (inject && cycles == 203)
        release dut.host_tlast;
    end

    $display("xcheck: %0d of %0d page beats taken, %0d of 18 host beats sent, %0d edges checked, %0d with an unknown control output",
             next_beat, beat_count, host_beats, checked_edges, unknown_edges);
    if (unknown_edges == 0 && next_beat == beat_count && host_beats == 18)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
