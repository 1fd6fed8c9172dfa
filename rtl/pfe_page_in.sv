// Two-entry skid buffer on the page port, with the hold after a dictionary load.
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

  // SPLITTER AND QUEUE
  input  logic         advance,
  input  logic         queue_valid,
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
  logic       port_accept;
  logic       dictionary_hold;

  assign page_tready = ready & port_enable & !dictionary_hold;
  assign port_accept = page_tvalid & page_tready;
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

  // DICTIONARY HOLD
  // Dictionary payload entries leave the record queue one every eight cycles,
  // and a packet behind them waits in the queue for each. After the last beat
  // of a dictionary load the port therefore stays closed until that load has
  // left the pipeline: the skid buffer and the record queue empty for
  // DRAIN_CYCLES cycles in a row. With the queue empty nothing stalls, so a
  // beat between the skid output and the queue (edges 1 to 3) reaches the
  // queue within three cycles and would show there.
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  logic       port_open;          // a header was taken and its packet's last beat was not
  logic       port_dictionary;    // the open packet is a dictionary load
  logic       load_ends;
  logic [2:0] drain_count;

  assign load_ends = port_accept & page_tlast & (port_open ? port_dictionary : page_tdata[7:0] == 8'h03);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_open <= 1'b0;
      port_dictionary <= 1'b0;
      dictionary_hold <= 1'b0;
      drain_count <= '0;
    end else begin
      if (port_accept) begin
        port_open <= !page_tlast;
        if (!port_open)
          port_dictionary <= page_tdata[7:0] == 8'h03;
      end
      if (load_ends)
        dictionary_hold <= 1'b1;
      else if (drain_count == DRAIN_CYCLES)
        dictionary_hold <= 1'b0;
      if (!dictionary_hold | beat_valid | queue_valid)
        drain_count <= '0;
      else
        drain_count <= drain_count + 3'd1;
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
