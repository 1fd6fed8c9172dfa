// Two-clock host FIFO with Gray pointers, flush handshake and host output register.
module pfe_host_fifo (
  // CORE SIDE
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         fifo_write,
  input  logic         fifo_write_next,
  input  logic [255:0] fifo_data,
  input  logic         fifo_last,
  output logic         fifo_ready,
  output logic         fifo_open,
  output logic         flush_clear,

  // HOST SIDE
  input  logic         clk_host,
  input  logic         reset_host,
  input  logic         port_enable,
  output logic [255:0] host_tdata,
  output logic         host_tvalid,
  output logic         host_tlast,
  input  logic         host_tready
);

  // Core side
  logic [7:0]   write_pointer;
  logic [7:0]   write_pointer_next;
  logic [7:0]   write_gray;
  logic [7:0]   read_gray_core;
  logic [7:0]   read_pointer_core;
  logic [7:0]   rows_used;               // written or in flight, against the read pointer seen
  logic         ready_flop;
  logic         open_packet;
  logic [127:0] last_flags;
  logic         core_busy;
  logic [4:0]   reset_history;
  logic         request_core;
  logic [7:0]   clear_history;
  logic         flush_done;

  // Host side
  logic [7:0]   write_gray_host;
  logic [7:0]   write_pointer_host;
  logic [7:0]   read_pointer;            // next row not yet transferred
  logic [7:0]   read_pointer_next;
  logic [7:0]   read_gray;
  logic [7:0]   fetch_pointer;           // next row to read from the macros
  logic [7:0]   fetch_pointer_next;
  logic [7:0]   fetch_gray;
  logic         busy_host;
  logic         done_host;
  logic         done_seen;
  logic         flush_request;
  logic         flush_copy;
  logic [4:0]   holdoff;
  logic         reading;
  logic         row_available;
  logic         macro_valid;             // a row waits on the macro outputs
  logic         macro_last;
  logic         output_valid;
  logic [255:0] host_data_n;             // complement of host_tdata
  logic         host_last_n;             // complement of host_tlast
  logic         open_host;
  logic         discarding;
  logic         transfer;
  logic         move;
  logic         drop;
  logic         fetch;
  logic [255:0] read_data;

  // MACROS
  for (genvar k = 0; k < 4; k++) begin : g_slice
    pfe_fifo_ram u_ram (
      .write_clk     (clk_core),
      .write_enable  (fifo_write),
      .write_address (write_pointer[6:0]),
      .write_data    (fifo_data[64*k+63:64*k]),
      .read_clk      (clk_host),
      .read_enable   (fetch),
      .read_address  (fetch_pointer[6:0]),
      .read_data     (read_data[64*k+63:64*k])
    );
  end

  // WRITE POINTER
  // Cleared only by the flush, never by the core reset, so a write already in
  // flight when the reset starts still lands and is counted.
  always_comb begin
    if (flush_clear)
      write_pointer_next = '0;
    else if (fifo_write)
      write_pointer_next = write_pointer + 8'd1;
    else
      write_pointer_next = write_pointer;
  end

  always_ff @(posedge clk_core) begin
    write_pointer <= write_pointer_next;
    write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
  end

  // LAST FLAGS
  always_ff @(posedge clk_core) begin
    if (fifo_write)
      last_flags[write_pointer[6:0]] <= fifo_last;
  end

  always_ff @(posedge clk_core) begin
    if (flush_clear)
      open_packet <= 1'b0;
    else if (fifo_write)
      open_packet <= !fifo_last;
  end

  assign fifo_open = open_packet & !flush_clear;

  // FULLNESS
  // The ready flop looks one cycle ahead: it counts the write now in flight and
  // the one being decided this cycle.
  pfe_sync #(
    .WIDTH (8)
  ) u_read_sync (
    .clk      (clk_core),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 8; b++)
      read_pointer_core[b] <= ^(read_gray_core >> b);
  end

  assign rows_used = write_pointer + 8'(fifo_write) - read_pointer_core;

  always_ff @(posedge clk_core) begin
    if (fifo_write_next)
      ready_flop <= !rows_used[7] && (rows_used[6:0] != 7'd127);
    else
      ready_flop <= !rows_used[7];
  end

  // core_busy falls one cycle after flush_done, so the first write after a
  // flush moves the write pointer three cycles after the host can see
  // flush_done fall, and the host never copies a pointer that has moved.
  assign fifo_ready = ready_flop & !request_core & !flush_done & !core_busy;

  // FLUSH HANDSHAKE, CORE SIDE
  // Every register here settles from an unknown start while both resets are
  // held, because its inputs are then constant.
  always_ff @(posedge clk_core) begin
    core_busy <= reset_core | flush_done;
    reset_history <= {reset_history[3:0], reset_core};
    clear_history <= {clear_history[6:0], flush_clear};
  end

  pfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (flush_request),
    .data_out (request_core)
  );

  assign flush_clear = request_core & reset_core & (&reset_history);

  // flush_done is held for at least six cycles after the last clear even when
  // the request has already gone, so a flush that starts just as the host
  // leaves its reset is still seen by the host.
  always_ff @(posedge clk_core)
    flush_done <= (|clear_history[7:1]) | (flush_done & request_core);

  // FLUSH HANDSHAKE, HOST SIDE
  pfe_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk      (clk_host),
    .data_in  (core_busy),
    .data_out (busy_host)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (clk_host),
    .data_in  (flush_done),
    .data_out (done_host)
  );

  always_ff @(posedge clk_host) begin
    flush_request <= reset_host & busy_host;
    done_seen <= done_host;
  end

  assign flush_copy = done_host & done_seen;

  // WRITE POINTER, HOST SIDE
  pfe_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk      (clk_host),
    .data_in  (write_gray),
    .data_out (write_gray_host)
  );

  always_comb begin
    for (int b = 0; b < 8; b++)
      write_pointer_host[b] = ^(write_gray_host >> b);
  end

  // HOLD-OFF AFTER HOST RESET
  always_ff @(posedge clk_host) begin
    if (reset_host)
      holdoff <= '0;
    else if (!holdoff[4])
      holdoff <= holdoff + 5'd1;
  end

  // READ CONTROL
  // A row is fetched into the macro output, moved into the output register,
  // and committed to the read pointer only when the host takes it. Rows of an
  // open packet left over from a host reset are dropped at the macro output.
  assign reading = holdoff[4] & !busy_host & !done_host;
  assign row_available = fetch_gray != write_gray_host;
  assign transfer = host_tvalid & host_tready;
  assign move = reading & macro_valid & !discarding & (!output_valid | transfer);
  assign drop = reading & macro_valid & discarding;
  assign fetch = reading & row_available & (!macro_valid | move | drop);

  always_comb begin
    if (flush_copy)
      read_pointer_next = write_pointer_host;
    else if (transfer || drop)
      read_pointer_next = read_pointer + 8'd1;
    else
      read_pointer_next = read_pointer;
  end

  // A host reset rewinds the fetch pointer to the read pointer, so rows that
  // were fetched but not taken are read again.
  always_comb begin
    if (flush_copy)
      fetch_pointer_next = write_pointer_host;
    else if (reset_host)
      fetch_pointer_next = read_pointer_next;
    else if (fetch)
      fetch_pointer_next = fetch_pointer + 8'd1;
    else
      fetch_pointer_next = fetch_pointer;
  end

  always_ff @(posedge clk_host) begin
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    fetch_pointer <= fetch_pointer_next;
    fetch_gray <= fetch_pointer_next ^ (fetch_pointer_next >> 1);
  end

  // MACRO OUTPUT STAGE
  always_ff @(posedge clk_host) begin
    if (reset_host || flush_copy)
      macro_valid <= 1'b0;
    else if (fetch)
      macro_valid <= 1'b1;
    else if (move || drop)
      macro_valid <= 1'b0;
  end

  // The last flag is read in the host clock from flops written in the core
  // clock, only at a row that the synchronized write pointer shows as written.
  always_ff @(posedge clk_host) begin
    if (fetch)
      macro_last <= last_flags[fetch_pointer[6:0]];
  end

  // OUTPUT REGISTER
  // The beat is stored inverted because the scan flops have only an inverting
  // output, so each host port pin is driven from a flop with no gate between.
  always_ff @(posedge clk_host) begin
    if (reset_host || flush_copy) begin
      output_valid <= 1'b0;
      host_last_n <= 1'b1;
    end else if (move) begin
      output_valid <= 1'b1;
      host_last_n <= !macro_last;
    end else if (transfer) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (move)
      host_data_n <= ~read_data;
  end

  assign host_tdata = ~host_data_n;
  assign host_tlast = !host_last_n;
  assign host_tvalid = output_valid & port_enable;

  // OPEN PACKET AND DISCARD
  always_ff @(posedge clk_host) begin
    if (flush_copy)
      open_host <= 1'b0;
    else if (transfer)
      open_host <= !host_tlast;
    else if (drop)
      open_host <= !macro_last;
  end

  always_ff @(posedge clk_host) begin
    if (flush_copy)
      discarding <= 1'b0;
    else if (reset_host)
      discarding <= open_host;
    else if (drop && macro_last)
      discarding <= 1'b0;
  end

endmodule
