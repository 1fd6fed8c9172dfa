// Prefix-sum compactor with the queue pointers, free count and stall loop.
module pfe_compactor (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [3:0]        lane_qualify_next,
  input  logic [3:0][9:0]   lane_tag,
  input  logic [3:0][255:0] lane_columns,

  output logic              advance_page_in,
  output logic              advance_splitter,
  output logic              advance_status,
  output logic [3:0]        advance_lane,

  output logic [3:0]        write_enable,
  output logic [3:0][2:0]   write_index,
  output logic [3:0][265:0] write_entry,

  output logic [7:0]        head_select,     // one-hot
  output logic              head_valid,
  input  logic              pop,

  input  logic [31:0]       status_qualified,
  output logic [2:0]        qualified_increment
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;

  logic [3:0]  qualify;             // edge 3, one bit a lane
  logic [2:0]  qualify_count;
  logic [3:0]  qualify_at_least;    // edge 3 thermometer, bit k set when count > k
  logic [3:0]  qualify_at_least_next;
  logic [7:0]  free_at_least;       // thermometer, bit k set when free > k
  logic [2:0]  tail;
  logic [31:0] page_records;

  logic        stall;
  logic        advance_queue;
  logic        advance_page_in_copy;
  logic        advance_splitter_copy;
  logic        advance_status_copy;
  logic [3:0]  advance_lane_copy;

  logic        advance;
  logic [4:0]  written;             // one-hot count of entries written this cycle
  logic [7:0]  free_after_write;
  logic [7:0]  free_next;
  logic        stall_next;
  logic [3:0][1:0] below;           // qualifying lanes below lane i
  logic [3:0]  is_record;
  logic [3:0]  is_trailer;
  logic [2:0]  record_count;

  // The main stall flop drives only the loop below, to keep its load small.
  assign advance = !stall;

  // QUALIFY BITS AND COUNT
  // The edge 3 qualify bits and their thermometer are registered here rather
  // than in the lanes, so the stall logic and the queue write start from
  // flops beside them and the wire from the lanes ends at a register.
  // They take no reset of their own, to keep the D path to the thermometer
  // logic alone. Every lane holds lane_qualify_next low from the first edge
  // of a reset and the gate is open in reset, so they clear at the second.
  logic       qualify_clk;
  logic [3:0] qualify_next;

  assign qualify_next = lane_qualify_next;
  assign qualify_at_least_next[0] = |qualify_next;
  assign qualify_at_least_next[1] = (qualify_next[0] & qualify_next[1]) | (qualify_next[2] & qualify_next[3]) | ((qualify_next[0] | qualify_next[1]) & (qualify_next[2] | qualify_next[3]));
  assign qualify_at_least_next[2] = (qualify_next[0] & qualify_next[1] & (qualify_next[2] | qualify_next[3])) | (qualify_next[2] & qualify_next[3] & (qualify_next[0] | qualify_next[1]));
  assign qualify_at_least_next[3] = &qualify_next;

  pfe_clock_gate u_qualify_gate (
    .clk         (clk),
    .enable      (advance_queue | reset),
    .test_enable (scan_en),
    .gated_clk   (qualify_clk)
  );

  always_ff @(posedge qualify_clk) begin
    qualify <= qualify_next;
    qualify_at_least <= qualify_at_least_next;
  end

  assign qualify_count[2] = qualify_at_least[3];
  assign qualify_count[1] = qualify_at_least[1] & !qualify_at_least[3];
  assign qualify_count[0] = (qualify_at_least[0] & !qualify_at_least[1]) | (qualify_at_least[2] & !qualify_at_least[3]);

  // FREE COUNT
  // Free is counted at the start of the cycle, before this cycle's pop, so a
  // cycle that starts with four free entries can always take four writes.
  // Free and qualify counts are both kept as thermometer codes, so a rule that
  // compares this cycle's count with the free entries is one AND-OR on the
  // free-count register and the qualify thermometer.
  assign written[0] = !advance | !qualify_at_least[0];
  assign written[1] = advance & qualify_at_least[0] & !qualify_at_least[1];
  assign written[2] = advance & qualify_at_least[1] & !qualify_at_least[2];
  assign written[3] = advance & qualify_at_least[2] & !qualify_at_least[3];
  assign written[4] = advance & qualify_at_least[3];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      free_after_write[k] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (k + j < 8)
          free_after_write[k] = free_after_write[k] | (written[j] & free_at_least[k + j]);
      end
    end
  end

  assign free_next = pop ? {free_after_write[6:0], 1'b1} : free_after_write;
  assign stall_next = !free_next[3];

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      free_at_least <= '1;
    else
      free_at_least <= free_next;
  end

  // STALL AND ITS COPIES
  // Every copy is the same function of the same inputs, and each drives its
  // own enable tree. The keep attribute on each process stops synthesis from
  // merging them into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      stall <= 1'b0;
    else
      stall <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      advance_queue <= 1'b1;
    else
      advance_queue <= !stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      advance_page_in_copy <= 1'b1;
    else
      advance_page_in_copy <= !stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      advance_splitter_copy <= 1'b1;
    else
      advance_splitter_copy <= !stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      advance_status_copy <= 1'b1;
    else
      advance_status_copy <= !stall_next;
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        advance_lane_copy[i] <= 1'b1;
      else
        advance_lane_copy[i] <= !stall_next;
    end
  end

  assign advance_page_in = advance_page_in_copy;
  assign advance_splitter = advance_splitter_copy;
  assign advance_status = advance_status_copy;
  assign advance_lane = advance_lane_copy;

  // TAIL AND HEAD
  always_ff @(posedge clk) begin
    if (reset)
      tail <= '0;
    else if (advance_queue)
      tail <= tail + qualify_count;
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_select <= 8'b0000_0001;
    else if (pop)
      head_select <= {head_select[6:0], head_select[7]};
  end

  assign head_valid = !free_at_least[7];

  // WRITE PORTS
  assign below[0] = 2'd0;
  assign below[1] = 2'(qualify[0]);
  assign below[2] = 2'(qualify[0]) + 2'(qualify[1]);
  assign below[3] = 2'(qualify[0]) + 2'(qualify[1]) + 2'(qualify[2]);

  for (genvar i = 0; i < 4; i++) begin : g_port
    logic         trailer;
    logic         reply;
    logic [255:0] columns;

    assign trailer = lane_tag[i][9:8] == KIND_TRAILER;
    assign reply = lane_tag[i][9:8] == KIND_REPLY;
    assign columns[255:160] = lane_columns[i][255:160];
    assign columns[159:128] = reply ? status_qualified : lane_columns[i][159:128];
    assign columns[127:96] = trailer ? page_records : lane_columns[i][127:96];
    assign columns[95:0] = lane_columns[i][95:0];

    assign write_enable[i] = advance_queue & qualify[i];
    assign write_index[i] = tail + 3'(below[i]);
    assign write_entry[i] = {lane_tag[i], columns};
    assign is_record[i] = qualify[i] & (lane_tag[i][9:8] == KIND_RECORD);
    assign is_trailer[i] = qualify[i] & trailer;
  end

  // QUALIFYING RECORDS
  // A trailer comes on its own beat after the page's last data beat, so the
  // page count it carries already holds every record of its page.
  assign record_count = 3'(is_record[0]) + 3'(is_record[1]) + 3'(is_record[2]) + 3'(is_record[3]);
  assign qualified_increment = advance_queue ? record_count : 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      page_records <= '0;
    else if (advance_queue && |is_trailer)
      page_records <= 32'(record_count);
    else if (advance_queue)
      page_records <= page_records + 32'(record_count);
  end

endmodule
