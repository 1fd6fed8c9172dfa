// Dictionary decoder between the record queue head and the host FIFO.
module pfe_dict_decoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         head_valid,
  input  logic [265:0] head_entry,
  output logic         pop,

  input  logic         fifo_ready,
  input  logic         fifo_open,
  output logic         fifo_write,
  output logic         fifo_write_next,
  output logic [255:0] fifo_data,
  output logic         fifo_last
);

  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;
  localparam logic [1:0] KIND_DICTIONARY = 2'd3;

  // Abort trailer row: word 0 is 0x1E1 with the abort bit, every other word 0
  localparam logic [255:0] ABORT_ROW = 256'h1E1;

  logic [1:0]      head_kind;
  logic [7:0]      head_flags;
  logic [7:0][31:0] head_words;
  logic            head_output;          // record, trailer or reply
  logic            head_dictionary;
  logic            output_pop;
  logic            abort_pending;
  logic            abort_write;
  logic            header_pop;
  logic            payload_write;
  logic            payload_done;
  logic [7:0]      word_select;          // one-hot word of the payload entry
  logic [7:0]      dictionary_address;
  logic [2:0]      dictionary_column;
  logic [31:0]     dictionary_word;
  logic [7:0]      coded;
  logic [255:0]    bypass;
  logic [7:0][31:0] ram_data;

  assign head_kind = head_entry[265:264];
  assign head_flags = head_entry[263:256];
  assign head_words = head_entry[255:0];

  // POP
  // An abort trailer owed from a core reset goes out before anything else.
  assign head_output = head_valid & (head_kind != KIND_DICTIONARY);
  assign head_dictionary = head_valid & (head_kind == KIND_DICTIONARY);

  assign abort_write = !reset & abort_pending & fifo_ready;
  assign output_pop = !reset & !abort_pending & fifo_ready & head_output;
  assign header_pop = !reset & head_dictionary & head_flags[7];
  assign payload_write = !reset & head_dictionary & !head_flags[7];
  assign payload_done = payload_write & word_select[7];
  assign pop = output_pop | header_pop | payload_done;
  assign fifo_write_next = output_pop | abort_write;

  // ABORT TRAILER
  // Loaded on every cycle of a core reset from the FIFO's open-packet flag,
  // which survives the reset.
  always_ff @(posedge clk) begin
    if (reset)
      abort_pending <= fifo_open;
    else if (abort_write)
      abort_pending <= 1'b0;
  end

  // DICTIONARY WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      word_select <= 8'b0000_0001;
      dictionary_address <= '0;
      dictionary_column <= '0;
    end else if (header_pop) begin
      word_select <= 8'b0000_0001;
      dictionary_address <= head_words[0][7:0];
      dictionary_column <= head_flags[2:0];
    end else if (payload_write) begin
      word_select <= {word_select[6:0], word_select[7]};
      dictionary_address <= dictionary_address + 8'd1;
    end
  end

  assign dictionary_word = ({32{word_select[0]}} & head_words[0])
                         | ({32{word_select[1]}} & head_words[1])
                         | ({32{word_select[2]}} & head_words[2])
                         | ({32{word_select[3]}} & head_words[3])
                         | ({32{word_select[4]}} & head_words[4])
                         | ({32{word_select[5]}} & head_words[5])
                         | ({32{word_select[6]}} & head_words[6])
                         | ({32{word_select[7]}} & head_words[7]);

  // SRAMS
  // Coded columns of a popped entry are read at their code. A payload entry
  // writes its column's SRAM one word a cycle.
  for (genvar c = 0; c < 8; c++) begin : g_column
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = payload_write & (dictionary_column == 3'(c));
    assign read_here = output_pop & head_flags[c];
    assign address = write_here ? dictionary_address : head_words[c][7:0];

    pfe_dict_ram u_ram (
      .clk          (clk),
      .chip_enable  (write_here | read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (dictionary_word),
      .read_data    (ram_data[c])
    );
  end

  // BYPASS
  // Loaded every cycle, and used only when the FIFO write flag is set.
  always_ff @(posedge clk) begin
    if (abort_write) begin
      bypass <= ABORT_ROW;
      coded <= '0;
      fifo_last <= 1'b1;
    end else begin
      bypass <= head_words;
      coded <= head_flags;
      fifo_last <= (head_kind == KIND_TRAILER) | (head_kind == KIND_REPLY);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fifo_write <= 1'b0;
    else
      fifo_write <= fifo_write_next;
  end

  // FIFO DATA
  for (genvar c = 0; c < 8; c++) begin : g_select
    assign fifo_data[32*c+31:32*c] = coded[c] ? ram_data[c] : bypass[32*c+31:32*c];
  end

endmodule
