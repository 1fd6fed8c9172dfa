// Counters returned in the status reply.
module pfe_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,

  // EVENTS
  input  logic        event_page,
  input  logic [2:0]  event_records,
  input  logic        event_malformed,
  input  logic        event_program,
  input  logic        event_dictionary,
  input  logic [2:0]  qualified_increment,

  // COUNTERS
  output logic [31:0] pages_completed,
  output logic [31:0] records_evaluated,
  output logic [31:0] records_qualified,
  output logic [31:0] malformed_packets,
  output logic [31:0] program_packets,
  output logic [31:0] dictionary_packets
);

  logic [5:0][2:0]  increment;
  logic [5:0]       count;
  logic [5:0][31:0] counter;

  assign increment[0] = {2'b00, event_page};
  assign increment[1] = event_records;
  assign increment[2] = qualified_increment;
  assign increment[3] = {2'b00, event_malformed};
  assign increment[4] = {2'b00, event_program};
  assign increment[5] = {2'b00, event_dictionary};

  // COUNT ENABLES
  assign count[0] = advance & event_page;
  assign count[1] = advance & (event_records != 3'd0);
  assign count[2] = qualified_increment != 3'd0;
  assign count[3] = advance & event_malformed;
  assign count[4] = advance & event_program;
  assign count[5] = advance & event_dictionary;

  // COUNTERS
  for (genvar n = 0; n < 6; n++) begin : g_counter
    logic counter_clk;

    pfe_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (reset | count[n]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset)
        counter[n] <= '0;
      else
        counter[n] <= counter[n] + 32'(increment[n]);
    end
  end

  assign pages_completed = counter[0];
  assign records_evaluated = counter[1];
  assign records_qualified = counter[2];
  assign malformed_packets = counter[3];
  assign program_packets = counter[4];
  assign dictionary_packets = counter[5];

endmodule
