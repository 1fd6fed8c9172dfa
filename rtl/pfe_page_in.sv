// Two-entry skid buffer on the page port.
module pfe_page_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_enable,

  // PAGE PORT
  input  logic [255:0] page_tdata,
  input  logic         page_tvalid,
  input  logic         page_tlast,
  output logic         page_tready,

  // SPLITTER
  input  logic         advance,
  output logic         port_accept,
  output logic         port_last,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last
);

  // HANDSHAKE
  logic       ready;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       pop;

  assign page_tready = ready & port_enable;
  assign port_accept = page_tvalid & page_tready;
  assign port_last = page_tlast;
  assign beat_valid = count != 2'd0;
  assign pop = advance & beat_valid;

  always_comb begin
    count_next = count;
    if (port_accept & !pop)
      count_next = count + 2'd1;
    else if (!port_accept & pop)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready <= count_next != 2'd2;
      count <= count_next;
      write_pointer <= write_pointer ^ port_accept;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // ENTRIES
  // The port bits go straight into the entry flops, with no mux in front,
  // because 400 ps of the cycle is spent outside the block.
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_last;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic         last;

    pfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_accept & (write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= page_tdata;
      last <= page_tlast;
    end

    assign entry_data[k] = data;
    assign entry_last[k] = last;
  end

  assign beat_data = read_pointer ? entry_data[1] : entry_data[0];
  assign beat_last = read_pointer ? entry_last[1] : entry_last[0];

endmodule
