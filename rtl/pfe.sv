// Colac-PFE predicate filter engine, top level.
module pfe #(
  parameter int TERMS = 11
) (
  // PAGE PORT
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [255:0] page_tdata,
  input  logic         page_tvalid,
  input  logic         page_tlast,
  output logic         page_tready,

  // HOST PORT
  input  logic         clk_host,
  input  logic         rst_host_n,
  output logic [255:0] host_tdata,
  output logic         host_tvalid,
  output logic         host_tlast,
  input  logic         host_tready,

  // SCAN
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // RESETS
  logic reset_core;
  logic port_enable_core;
  logic reset_host;
  logic port_enable_host;

  // PAGE INPUT
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;

  // SPLITTER AND LANES
  logic [3:0]        split_valid;
  logic [3:0][9:0]   split_tag;
  logic [3:0][255:0] split_columns;
  logic              split_program;
  logic [2:0]        split_program_beat;
  logic [3:0]        lane_qualify_next;
  logic [3:0][9:0]   lane_tag;
  logic [3:0][255:0] lane_columns;

  // STATUS
  logic        event_page;
  logic [2:0]  event_records;
  logic        event_malformed;
  logic        event_program;
  logic        event_dictionary;
  logic [2:0]  qualified_increment;
  logic [31:0] pages_completed;
  logic [31:0] records_evaluated;
  logic [31:0] records_qualified;
  logic [31:0] malformed_packets;
  logic [31:0] program_packets;
  logic [31:0] dictionary_packets;

  // STALL
  logic       advance_page_in;
  logic       advance_splitter;
  logic       advance_status;
  logic [3:0] advance_lane;

  // QUEUE
  logic [3:0]        write_enable;
  logic [3:0][2:0]   write_index;
  logic [3:0][265:0] write_entry;
  logic [7:0]        head_select;
  logic              head_valid;
  logic [265:0]      head_entry;
  logic              pop;

  // HOST FIFO
  logic         fifo_ready;
  logic         fifo_open;
  logic         fifo_write;
  logic         fifo_write_next;
  logic [255:0] fifo_data;
  logic         fifo_last;
  logic         flush_clear;

  // RESET SYNCHRONIZERS
  pfe_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .reset       (reset_core),
    .port_enable (port_enable_core)
  );

  pfe_reset_sync u_host_reset (
    .clk         (clk_host),
    .reset_n_in  (rst_host_n),
    .reset       (reset_host),
    .port_enable (port_enable_host)
  );

  // PAGE INPUT
  pfe_page_in u_page_in (
    .clk         (clk_core),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .port_enable (port_enable_core),
    .page_tdata  (page_tdata),
    .page_tvalid (page_tvalid),
    .page_tlast  (page_tlast),
    .page_tready (page_tready),
    .advance     (advance_page_in),
    .queue_valid (head_valid),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  // SPLITTER
  pfe_splitter #(
    .TERMS (TERMS)
  ) u_splitter (
    .clk                (clk_core),
    .reset              (reset_core),
    .scan_en            (scan_en),
    .advance            (advance_splitter),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .pages_completed    (pages_completed),
    .records_evaluated  (records_evaluated),
    .malformed_packets  (malformed_packets),
    .program_packets    (program_packets),
    .dictionary_packets (dictionary_packets),
    .event_page         (event_page),
    .event_records      (event_records),
    .event_malformed    (event_malformed),
    .event_program      (event_program),
    .event_dictionary   (event_dictionary),
    .split_valid        (split_valid),
    .split_tag          (split_tag),
    .split_columns      (split_columns),
    .split_program      (split_program),
    .split_program_beat (split_program_beat)
  );

  // PREDICATE LANES
  for (genvar i = 0; i < 4; i++) begin : g_lane
    pfe_lane #(
      .TERMS (TERMS)
    ) u_lane (
      .clk                (clk_core),
      .reset              (reset_core),
      .scan_en            (scan_en),
      .advance            (advance_lane[i]),
      .split_valid        (split_valid[i]),
      .split_tag          (split_tag[i]),
      .split_columns      (split_columns[i]),
      .split_program      (split_program),
      .split_program_beat (split_program_beat),
      .lane_qualify_next  (lane_qualify_next[i]),
      .lane_tag           (lane_tag[i]),
      .lane_columns       (lane_columns[i])
    );
  end

  // STATUS COUNTERS
  pfe_status u_status (
    .clk                 (clk_core),
    .reset               (reset_core),
    .scan_en             (scan_en),
    .advance             (advance_status),
    .event_page          (event_page),
    .event_records       (event_records),
    .event_malformed     (event_malformed),
    .event_program       (event_program),
    .event_dictionary    (event_dictionary),
    .qualified_increment (qualified_increment),
    .pages_completed     (pages_completed),
    .records_evaluated   (records_evaluated),
    .records_qualified   (records_qualified),
    .malformed_packets   (malformed_packets),
    .program_packets     (program_packets),
    .dictionary_packets  (dictionary_packets)
  );

  // COMPACTOR AND QUEUE
  pfe_compactor u_compactor (
    .clk                 (clk_core),
    .reset               (reset_core),
    .scan_en             (scan_en),
    .lane_qualify_next   (lane_qualify_next),
    .lane_tag            (lane_tag),
    .lane_columns        (lane_columns),
    .advance_page_in     (advance_page_in),
    .advance_splitter    (advance_splitter),
    .advance_status      (advance_status),
    .advance_lane        (advance_lane),
    .write_enable        (write_enable),
    .write_index         (write_index),
    .write_entry         (write_entry),
    .head_select         (head_select),
    .head_valid          (head_valid),
    .pop                 (pop),
    .status_qualified    (records_qualified),
    .qualified_increment (qualified_increment)
  );

  pfe_record_queue u_queue (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_entry  (write_entry),
    .head_select  (head_select),
    .head_entry   (head_entry)
  );

  // DICTIONARY DECODER
  pfe_dict_decoder u_decoder (
    .clk             (clk_core),
    .reset           (reset_core),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .pop             (pop),
    .fifo_ready      (fifo_ready),
    .fifo_open       (fifo_open),
    .fifo_write      (fifo_write),
    .fifo_write_next (fifo_write_next),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last)
  );

  // HOST FIFO AND PORT
  pfe_host_fifo u_fifo (
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .fifo_write      (fifo_write),
    .fifo_write_next (fifo_write_next),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_ready      (fifo_ready),
    .fifo_open       (fifo_open),
    .flush_clear     (flush_clear),
    .clk_host        (clk_host),
    .reset_host      (reset_host),
    .port_enable     (port_enable_host),
    .host_tdata      (host_tdata),
    .host_tvalid     (host_tvalid),
    .host_tlast      (host_tlast),
    .host_tready     (host_tready)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL leaves scan_in unread.
  assign scan_out = '0;

endmodule
