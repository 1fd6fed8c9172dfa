// Eight-entry record queue with four write ports and a one-hot head read.
module pfe_record_queue (
  input  logic              clk,
  input  logic              scan_en,

  input  logic [3:0]        write_enable,
  input  logic [3:0][2:0]   write_index,
  input  logic [3:0][265:0] write_entry,

  input  logic [7:0]        head_select,
  output logic [265:0]      head_entry
);

  logic [3:0][3:0]   bank_select;
  logic [3:0][265:0] bank_data;
  logic [7:0][3:0]   port_select;
  logic [7:0]        entry_write;
  logic [7:0]        entry_clk;
  logic [7:0][265:0] entries_n;          // complement of each entry

  // WRITE DATA
  // The four entries written in one cycle are consecutive, so they always
  // fall in different banks of index mod 4. Entries e and e + 4 share one
  // write bus, and their clock gates choose between them.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar i = 0; i < 4; i++) begin : g_port
      assign bank_select[b][i] = write_enable[i] & (write_index[i][1:0] == 2'(b));
    end

    assign bank_data[b] = ({266{bank_select[b][0]}} & write_entry[0])
                        | ({266{bank_select[b][1]}} & write_entry[1])
                        | ({266{bank_select[b][2]}} & write_entry[2])
                        | ({266{bank_select[b][3]}} & write_entry[3]);
  end

  // ENTRIES
  // Entries hold no reset. The compactor's free count says which are valid.
  // They are stored inverted because the scan flops have only an inverting
  // output, so the head read takes QN with no inverter behind each flop.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    for (genvar i = 0; i < 4; i++) begin : g_port
      assign port_select[e][i] = write_enable[i] & (write_index[i] == 3'(e));
    end

    assign entry_write[e] = |port_select[e];

    pfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e])
      entries_n[e] <= ~bank_data[e % 4];
  end

  // HEAD READ
  assign head_entry = ({266{head_select[0]}} & ~entries_n[0])
                    | ({266{head_select[1]}} & ~entries_n[1])
                    | ({266{head_select[2]}} & ~entries_n[2])
                    | ({266{head_select[3]}} & ~entries_n[3])
                    | ({266{head_select[4]}} & ~entries_n[4])
                    | ({266{head_select[5]}} & ~entries_n[5])
                    | ({266{head_select[6]}} & ~entries_n[6])
                    | ({266{head_select[7]}} & ~entries_n[7]);

endmodule
