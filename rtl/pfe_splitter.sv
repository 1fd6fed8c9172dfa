// Packet decoder, record splitter and field extractor for the page stream.
module pfe_splitter #(
  parameter int TERMS = 11
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              advance,

  // PAGE INPUT
  input  logic              beat_valid,
  input  logic [255:0]      beat_data,
  input  logic              beat_last,

  // STATUS COUNTERS
  input  logic [31:0]       pages_completed,
  input  logic [31:0]       records_evaluated,
  input  logic [31:0]       malformed_packets,
  input  logic [31:0]       program_packets,
  input  logic [31:0]       dictionary_packets,
  output logic              event_page,
  output logic [2:0]        event_records,
  output logic              event_malformed,
  output logic              event_program,
  output logic              event_dictionary,

  // LANES
  output logic [3:0]        split_valid,
  output logic [3:0][9:0]   split_tag,
  output logic [3:0][255:0] split_columns,
  output logic              split_program,
  output logic [2:0]        split_program_beat
);

  localparam int PROGRAM_BEATS = (TERMS + 3) / 3;

  localparam logic [2:0] TYPE_NONE       = 3'd0;
  localparam logic [2:0] TYPE_PAGE       = 3'd1;
  localparam logic [2:0] TYPE_PROGRAM    = 3'd2;
  localparam logic [2:0] TYPE_DICTIONARY = 3'd3;
  localparam logic [2:0] TYPE_STATUS     = 3'd4;

  localparam logic [1:0] KIND_RECORD     = 2'd0;
  localparam logic [1:0] KIND_TRAILER    = 2'd1;
  localparam logic [1:0] KIND_REPLY      = 2'd2;
  localparam logic [1:0] KIND_DICTIONARY = 2'd3;

  // HEADER DECODE
  logic       consume;
  logic [2:0] header_type;

  assign consume = advance & beat_valid;

  always_comb begin
    case (beat_data[7:0])
      8'h01:   header_type = TYPE_PAGE;
      8'h02:   header_type = TYPE_PROGRAM;
      8'h03:   header_type = TYPE_DICTIONARY;
      8'h04:   header_type = TYPE_STATUS;
      default: header_type = TYPE_NONE;
    endcase
  end

  // PACKET STATE
  // A core reset ends an open packet: the page source is reset with the same
  // reset and starts again at a header.
  logic       packet_open;
  logic [2:0] packet_type;
  logic [2:0] payload_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_type <= TYPE_NONE;
      payload_count <= '0;
    end else if (consume) begin
      packet_open <= !beat_last;
      if (!packet_open) begin
        packet_type <= header_type;
        payload_count <= '0;
      end else if (payload_count != 3'd7) begin
        payload_count <= payload_count + 3'd1;
      end
    end
  end

  // SCHEMA DECODE
  logic [3:0]           header_lanes;
  logic [2:0]           header_count;
  logic [3:0][7:0][7:0] header_word_select;   // lane, column, beat word
  logic [7:0][3:0]      header_byte_select;   // column, byte of word

  always_comb begin
    case (beat_data[15:8])
      8'd0: begin
        header_lanes = 4'b1111;
        header_count = 3'd4;
      end
      8'd1: begin
        header_lanes = 4'b0011;
        header_count = 3'd2;
      end
      8'd2: begin
        header_lanes = 4'b0001;
        header_count = 3'd1;
      end
      default: begin
        header_lanes = 4'b0000;
        header_count = 3'd0;
      end
    endcase
  end

  for (genvar c = 0; c < 8; c++) begin : g_offset
    logic [4:0] offset;
    logic [2:0] record_word;

    assign offset = beat_data[64 + 8*c +: 5];

    // Word of the record holding the column, raw or coded
    always_comb begin
      case (beat_data[9:8])
        2'd0:    record_word = {2'b00, offset[2]};
        2'd1:    record_word = {1'b0, offset[3:2]};
        default: record_word = offset[4:2];
      endcase
    end

    for (genvar r = 0; r < 4; r++) begin : g_lane
      logic [2:0] beat_word;

      always_comb begin
        case (beat_data[9:8])
          2'd0:    beat_word = 3'(2 * r) + record_word;
          2'd1:    beat_word = 3'(4 * r) + record_word;
          default: beat_word = record_word;
        endcase
      end

      for (genvar w = 0; w < 8; w++) begin : g_word
        assign header_word_select[r][c][w] = header_lanes[r] & (beat_word == 3'(w));
      end
    end

    assign header_byte_select[c] = beat_data[16 + c] ? (4'b0001 << offset[1:0]) : 4'b0001;
  end

  // EDGE 1 BEAT
  logic         stage_valid;
  logic         stage_clk;
  logic [255:0] stage_data;
  logic         stage_last;
  logic         stage_header;
  logic [2:0]   stage_type;
  logic [2:0]   stage_beat;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else if (advance)
      stage_valid <= beat_valid;
  end

  pfe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= beat_data;
    stage_last <= beat_last;
    stage_header <= !packet_open;
    stage_type <= packet_open ? packet_type : header_type;
    stage_beat <= payload_count;
  end

  // EDGE 1 SCHEMA
  logic                 schema_clk;
  logic [7:0]           schema_flags;
  logic [3:0]           schema_lanes;
  logic [2:0]           schema_count;
  logic [3:0][7:0][7:0] schema_word_select;
  logic [7:0][3:0]      schema_byte_select;

  pfe_clock_gate u_schema_gate (
    .clk         (clk),
    .enable      (consume & !packet_open & (header_type == TYPE_PAGE)),
    .test_enable (scan_en),
    .gated_clk   (schema_clk)
  );

  always_ff @(posedge schema_clk) begin
    schema_flags <= beat_data[23:16];
    schema_lanes <= header_lanes;
    schema_count <= header_count;
    schema_word_select <= header_word_select;
    schema_byte_select <= header_byte_select;
  end

  // BEAT CLASSES
  logic page_header;
  logic page_data;
  logic page_end;
  logic program_header;
  logic program_data;
  logic dictionary_header;
  logic dictionary_data;
  logic status_header;
  logic status_data;
  logic unknown_header;
  logic side_entry;

  assign page_header = stage_valid & stage_header & (stage_type == TYPE_PAGE);
  assign page_data = stage_valid & !stage_header & (stage_type == TYPE_PAGE);
  assign page_end = stage_valid & stage_last & (stage_type == TYPE_PAGE);
  assign program_header = stage_valid & stage_header & (stage_type == TYPE_PROGRAM);
  assign program_data = stage_valid & !stage_header & (stage_type == TYPE_PROGRAM);
  assign dictionary_header = stage_valid & stage_header & (stage_type == TYPE_DICTIONARY);
  assign dictionary_data = stage_valid & !stage_header & (stage_type == TYPE_DICTIONARY);
  assign status_header = stage_valid & stage_header & (stage_type == TYPE_STATUS);
  assign status_data = stage_valid & !stage_header & (stage_type == TYPE_STATUS);
  assign unknown_header = stage_valid & stage_header & (stage_type == TYPE_NONE);
  assign side_entry = dictionary_header | status_header;

  // PAGE AND DICTIONARY STATE
  // Taken when a header leaves edge 1, one edge after the schema, so a
  // trailer can still read the old page while the next header waits.
  logic        exit_clk;
  logic [31:0] page_id;
  logic        page_malformed;
  logic [2:0]  dictionary_column;
  logic [31:0] page_count;
  logic        trailer_pending;

  pfe_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (advance & stage_valid & stage_header),
    .test_enable (scan_en),
    .gated_clk   (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    page_id <= stage_data[63:32];
    page_malformed <= (schema_lanes == 4'b0000) | stage_last;
    dictionary_column <= stage_data[10:8];
  end

  logic [31:0] page_count_next;

  assign page_count_next = page_count + 32'(schema_count);

  always_ff @(posedge clk) begin
    if (advance & page_header)
      page_count <= '0;
    else if (advance & page_data)
      page_count <= page_count_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      trailer_pending <= 1'b0;
    else if (advance)
      trailer_pending <= page_end;
  end

  // FIELD EXTRACTION
  logic [3:0][255:0] record_columns;

  for (genvar r = 0; r < 4; r++) begin : g_record
    // Lane r only ever takes words 2r onwards of the beat
    localparam int FIRST_WORD = 2 * r;
    localparam int LAST_WORD = (r < 2) ? 7 : 2 * r + 1;

    for (genvar c = 0; c < 8; c++) begin : g_column
      logic [7:0]  word_select;
      logic [3:0]  byte_select;
      logic [31:0] word;
      logic [7:0]  low_byte;

      assign word_select = schema_word_select[r][c];
      assign byte_select = schema_byte_select[c];

      always_comb begin
        word = '0;
        for (int w = FIRST_WORD; w <= LAST_WORD; w++)
          word = word | ({32{word_select[w]}} & stage_data[32*w +: 32]);
      end

      always_comb begin
        low_byte = '0;
        for (int b = 0; b < 4; b++)
          low_byte = low_byte | ({8{byte_select[b]}} & word[8*b +: 8]);
      end

      assign record_columns[r][32*c +: 32] = {word[31:8] & {24{!schema_flags[c]}}, low_byte};
    end
  end

  // SIDE ENTRIES
  logic [255:0] trailer_columns;
  logic [255:0] reply_columns;
  logic [255:0] dictionary_columns;
  logic [255:0] side_columns;
  logic [9:0]   side_tag;

  assign trailer_columns = {128'd0, 32'd0, page_count, page_id, 22'd0, page_malformed, 1'b0, 8'hE1};
  assign reply_columns = {dictionary_packets, program_packets, malformed_packets, 32'd0,
                          records_evaluated, pages_completed, stage_data[63:32], 16'd0, 8'(TERMS), 8'hE2};
  assign dictionary_columns = {224'd0, 24'd0, stage_data[23:16]};

  assign side_columns = status_header ? reply_columns : dictionary_columns;
  assign side_tag = status_header ? {KIND_REPLY, 8'h00} : {KIND_DICTIONARY, 5'b10000, stage_data[10:8]};

  // LANE ROUTING
  // A trailer goes out in the cycle after the last data beat, when edge 1
  // holds a header or nothing, so a reply or dictionary header beside it
  // moves to lane 1.
  always_comb begin
    split_valid[0] = trailer_pending | side_entry | dictionary_data | (page_data & schema_lanes[0]);
    if (trailer_pending) begin
      split_columns[0] = trailer_columns;
      split_tag[0] = {KIND_TRAILER, 8'h00};
    end else if (side_entry) begin
      split_columns[0] = side_columns;
      split_tag[0] = side_tag;
    end else if (page_data) begin
      split_columns[0] = record_columns[0];
      split_tag[0] = {KIND_RECORD, schema_flags};
    end else begin
      split_columns[0] = stage_data;
      split_tag[0] = {KIND_DICTIONARY, 5'b00000, dictionary_column};
    end

    split_valid[1] = (trailer_pending & side_entry) | (page_data & schema_lanes[1]);
    if (page_data) begin
      split_columns[1] = record_columns[1];
      split_tag[1] = {KIND_RECORD, schema_flags};
    end else if (side_entry) begin
      split_columns[1] = side_columns;
      split_tag[1] = side_tag;
    end else begin
      split_columns[1] = stage_data;
      split_tag[1] = {KIND_RECORD, schema_flags};
    end

  end

  for (genvar r = 2; r < 4; r++) begin : g_route
    assign split_valid[r] = page_data & schema_lanes[r];
    assign split_columns[r] = page_data ? record_columns[r] : stage_data;
    assign split_tag[r] = {KIND_RECORD, schema_flags};
  end

  assign split_program = program_data & (stage_beat < 3'(PROGRAM_BEATS));
  assign split_program_beat = stage_beat;

  // STATUS EVENTS
  // Held with edge 1 and counted by the status unit at the next edge with
  // advance high, so advance stays out of the counter adders.
  logic program_short;
  logic program_long;

  assign program_short = stage_last & (stage_header | (stage_beat < 3'(PROGRAM_BEATS - 1)));
  assign program_long = !stage_header & (stage_beat == 3'(PROGRAM_BEATS));

  assign event_page = page_end;
  assign event_records = page_data ? schema_count : 3'd0;
  assign event_program = program_header;
  assign event_dictionary = dictionary_header;
  assign event_malformed = unknown_header
                           | (page_header & ((schema_lanes == 4'b0000) | stage_last))
                           | ((program_header | program_data) & (program_short | program_long))
                           | (status_data & (stage_beat == 3'd0));

endmodule
