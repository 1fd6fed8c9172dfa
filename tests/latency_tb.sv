`timescale 1ns/1ps

`ifndef FIFO_WRITE
`define FIFO_WRITE dut.u_fifo.fifo_write
`endif

module latency_tb;

  localparam int TERMS = 11;
  localparam int PROGRAM_BEATS = (TERMS + 3) / 3;
  // From an idle port a burst is taken on consecutive edges for at most a
  // header and seven data beats before the stall reaches page_tready, under
  // either queue-full rule. Its rows leave the queue one a cycle from edge 6 of
  // the first data beat, so the last record of data beat j is written at edge
  // 6 + 3j of its beat and the trailer one edge later, 28 at j = 7.
  localparam int BURST_CYCLES = 28;     // worst record or trailer of a burst, measured
  localparam int BURST_BEATS = 5;       // longest page searched in full

  localparam int PHASE_CONDITION = 0;   // throughput condition, specification's bound
  localparam int PHASE_BURST = 1;
  localparam int PHASE_LOAD = 2;        // beats behind a dictionary load

  realtime core_period = 0.889;
  realtime host_period = 1.0;
  logic    clk_core = 1'b0;
  logic    clk_host = 1'b0;

  logic         rst_core_n = 1'b0;
  logic         rst_host_n = 1'b0;
  logic [255:0] page_tdata = '0;
  logic         page_tvalid = 1'b0;
  logic         page_tlast = 1'b0;
  logic         page_tready;
  logic [255:0] host_tdata;
  logic         host_tvalid;
  logic         host_tlast;
  logic         host_tready = 1'b1;
  logic [15:0]  scan_out;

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

  always #(core_period / 2.0) clk_core = !clk_core;
  initial begin
    #(0.37);
    forever #(host_period / 2.0) clk_host = !clk_host;
  end

  // BEATS AND THE ROWS THEY MAKE
  typedef struct packed {
    bit [255:0] data;
    bit         last;
    bit [2:0]   rows;     // FIFO rows this beat makes: qualifying records, then a trailer
    bit [7:0]   index;    // beat of its page, 0 for the header
  } beat_t;

  typedef struct packed {
    longint   accepted;   // edge of the page beat behind the row
    bit [1:0] phase;
    bit [7:0] index;
    bit [2:0] row;        // row of its beat
    bit       run;        // beat taken in an unbroken run of edges from an idle port
  } row_t;

  beat_t   source_q[$];
  row_t    row_accepted_q[$];
  int      phase = PHASE_CONDITION;
  int      phase_worst[3] = '{0, 0, 0};
  int      phase_rows[3] = '{0, 0, 0};
  string   phase_case[3] = '{"", "", ""};
  string   page_label = "";
  int      page_latency[$];      // latencies of the page being measured, row by row
  longint  last_accept = -10;
  bit      in_run = 1'b0;
  int      run_worst = 0;
  string   run_case = "";
  longint  core_edge = 0;
  int      bound = 10;
  int      worst = 0;
  int      worst_case_first = -1;
  int      worst_case_last = -1;
  int      rows_measured = 0;
  int      over_bound = 0;
  bit      measuring = 1'b0;
  bit      worst_case_phase = 1'b0;
  int      worst_case_latency[$];
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  function automatic void push(bit [255:0] data, bit last, int rows, int index = 0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.rows = 3'(rows);
    beat.index = 8'(index);
    source_q.push_back(beat);
  endfunction

  // Term 0 holds when bit 0 of column 0 is clear, and it is the only product,
  // so the bench decides which record qualifies. Column 0 sits at record byte 0.
  task automatic push_program();
    bit [255:0] header;
    bit [255:0] data;
    header = '0;
    header[7:0] = 8'h02;
    push(header, 1'b0, 0);
    for (int j = 0; j < PROGRAM_BEATS; j++) begin
      data = '0;
      for (int s = 0; s < 3; s++)
        if (3 * j + s < TERMS)
          data[80 * s +: 80] = {10'b0, 3'b001, 3'd0, 32'h1, 32'h0};
        else if (3 * j + s == TERMS)
          data[80 * s +: 80] = 80'h1;
      push(data, j == PROGRAM_BEATS - 1, 0);
    end
  endtask

  // A page of stride 8 << stride_code; qualify holds one bit a record, beat after beat.
  task automatic push_page(int stride_code, int data_beats, bit [127:0] qualify);
    bit [255:0] header;
    bit [255:0] data;
    int         records;
    int         count;
    header = '0;
    header[7:0] = 8'h01;
    header[15:8] = 8'(stride_code);
    header[63:32] = random32();
    push(header, data_beats == 0, data_beats == 0);
    records = 4 >> stride_code;
    for (int b = 0; b < data_beats; b++) begin
      data = random256();
      count = 0;
      for (int r = 0; r < records; r++) begin
        data[8 * r * (8 << stride_code)] = !qualify[records * b + r];
        count += qualify[records * b + r];
      end
      push(data, b == data_beats - 1, count + (b == data_beats - 1), b + 1);
    end
  endtask

  // A dictionary load of data_beats payload beats into column 5.
  task automatic push_load(int data_beats);
    bit [255:0] header;
    header = '0;
    header[7:0] = 8'h03;
    header[10:8] = 3'd5;
    header[23:16] = 8'(random32());
    push(header, data_beats == 0, 0);
    for (int b = 0; b < data_beats; b++)
      push(random256(), b == data_beats - 1, 0, b + 1);
  endtask

  // PAGE PORT AND FIFO CAPTURE
  // One block, so both events of an edge see the same edge number. The macro
  // captures a row at the edge after the registered write enable.
  always @(posedge clk_core) begin
    int   latency;
    row_t row;
    core_edge++;
    if (page_tvalid && page_tready) begin
      in_run = core_edge == last_accept + 1 ? in_run : row_accepted_q.size() == 0;
      last_accept = core_edge;
      for (int i = 0; i < source_q[0].rows; i++)
        row_accepted_q.push_back('{core_edge, 2'(phase), source_q[0].index, 3'(i), in_run});
      void'(source_q.pop_front());
    end

    if (rst_core_n && `FIFO_WRITE === 1'b1) begin
      if (row_accepted_q.size() == 0) begin
        $display("latency_tb: FIFO write with no row expected at edge %0d", core_edge);
        over_bound++;
      end else begin
        row = row_accepted_q.pop_front();
        latency = int'(core_edge - row.accepted);
        page_latency.push_back(latency);
        if (row.phase == PHASE_CONDITION && measuring) begin
          rows_measured++;
          if (latency > worst)
            worst = latency;
          if (latency > bound)
            over_bound++;
          if (worst_case_phase)
            worst_case_latency.push_back(latency);
        end else if (row.phase != PHASE_CONDITION) begin
          phase_rows[row.phase]++;
          if (latency > phase_worst[row.phase]) begin
            phase_worst[row.phase] = latency;
            phase_case[row.phase] = $sformatf("%s, beat %0d row %0d", page_label, row.index, row.row);
          end
          if (row.phase == PHASE_BURST && row.run && latency > run_worst) begin
            run_worst = latency;
            run_case = $sformatf("%s, beat %0d row %0d", page_label, row.index, row.row);
          end
        end
      end
    end

    if (source_q.size() > 0) begin
      page_tvalid <= 1'b1;
      page_tdata <= source_q[0].data;
      page_tlast <= source_q[0].last;
    end else
      page_tvalid <= 1'b0;
  end

  task automatic drain();
    int waited;
    waited = 0;
    while ((source_q.size() != 0 || row_accepted_q.size() != 0) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (20) @(posedge clk_core);
    if (row_accepted_q.size() != 0) begin
      $display("latency_tb: %0d rows never written into the FIFO", row_accepted_q.size());
      over_bound++;
    end
  endtask

  // MAIN
  initial begin
    bit [127:0] qualify;
    int         pick;
    int         planned[$];
    int         window;
    int         beats;

    void'($value$plusargs("bound=%d", bound));
    repeat (40) @(posedge clk_host);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (40) @(posedge clk_core);

    push_program();
    drain();

    // Worst case: four qualifying records in a page's last beat, then the trailer.
    measuring = 1'b1;
    worst_case_phase = 1'b1;
    push_page(0, 1, 128'hF);
    drain();
    worst_case_phase = 1'b0;
    worst_case_first = worst_case_latency.size() > 0 ? worst_case_latency[0] : -1;
    worst_case_last = worst_case_latency.size() > 0 ? worst_case_latency[$] : -1;
    begin
      string edges;
      edges = "";
      foreach (worst_case_latency[i])
        edges = {edges, $sformatf(" %0d", worst_case_latency[i])};
      $display("latency_tb: worst case rows written at edges%s", edges);
    end
    push_page(2, 3, 128'h5);
    push_page(0, 2, 128'hF0);
    drain();

    // Workload: a beat every cycle, at most four host beats from any five beats.
    planned.delete();
    beats = 0;
    while (beats < 6000) begin
      int stride_code;
      int data_beats;
      int records;
      int room;
      stride_code = random32() % 3;
      data_beats = 1 + random32() % 16;
      records = 4 >> stride_code;
      qualify = '0;
      planned.push_back(0);
      for (int b = 0; b < data_beats; b++) begin
        window = 0;
        for (int i = 1; i < 5 && i <= planned.size(); i++)
          window += planned[planned.size() - i];
        // reserve one for the trailer in the windows that hold the last beat
        room = 4 - window - (data_beats - b <= 5 ? 1 : 0);
        pick = 0;
        for (int r = 0; r < records; r++)
          if (pick < room && random32() % 100 < 70) begin
            qualify[records * b + r] = 1'b1;
            pick++;
          end
        planned.push_back(pick + (b == data_beats - 1));
      end
      planned.push_back(0);
      push_page(stride_code, data_beats, qualify);
      beats += data_beats + 1;
    end
    drain();

    // BURSTS
    // Stride-8 pages taken back to back from an empty queue, every pattern of
    // qualifying records over up to BURST_BEATS data beats, then random runs
    // of pages of every stride.
    phase = PHASE_BURST;
    page_label = "4 4 0";
    page_latency.delete();
    push_page(0, 3, 128'h0FF);
    drain();
    begin
      string edges;
      edges = "";
      foreach (page_latency[i])
        edges = {edges, $sformatf(" %0d", page_latency[i])};
      $display("latency_tb: burst of data beats with 4, 4 and 0 records at stride 8, rows written at edges%s", edges);
    end
    for (int beats = 1; beats <= BURST_BEATS; beats++) begin
      int patterns;
      patterns = 1;
      for (int b = 0; b < beats; b++)
        patterns *= 5;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        int code;
        qualify = '0;
        code = pattern;
        page_label = "";
        for (int b = 0; b < beats; b++) begin
          for (int r = 0; r < code % 5; r++)
            qualify[4 * b + r] = 1'b1;
          page_label = {page_label, b == 0 ? "" : " ", $sformatf("%0d", code % 5)};
          code /= 5;
        end
        page_label = {"stride 8, records ", page_label};
        push_page(0, beats, qualify);
        drain();
      end
    end
    // Every record qualifying, pages of one to eight data beats back to back
    for (int stride_code = 0; stride_code < 3; stride_code++)
      for (int beats = 1; beats <= 8; beats++) begin
        page_label = $sformatf("six pages of %0d beats at stride %0d, every record qualifying", beats,
                               8 << stride_code);
        for (int page = 0; page < 6; page++)
          push_page(stride_code, beats, '1);
        drain();
      end
    for (int run = 0; run < 300; run++) begin
      page_label = $sformatf("random run %0d", run);
      for (int page = 0; page < 1 + random32() % 4; page++) begin
        int stride_code;
        stride_code = random32() % 3;
        qualify = {random32(), random32(), random32(), random32()};
        if (random32() % 2)
          qualify = qualify | {random32(), random32(), random32(), random32()};
        push_page(stride_code, 1 + random32() % 8, qualify);
      end
      drain();
    end

    // BEHIND A DICTIONARY LOAD
    // Pages within the throughput condition, offered right behind loads of
    // every length up to 32 beats.
    phase = PHASE_LOAD;
    for (int load = 0; load <= 32; load++)
      for (int kind = 0; kind < 3; kind++) begin
        push_load(load);
        if (kind == 0) begin
          page_label = $sformatf("load of %0d beats, then stride 32, three records", load);
          push_page(2, 3, 128'h7);
        end else if (kind == 1) begin
          page_label = $sformatf("load of %0d beats, then stride 16, one record a beat", load);
          push_page(1, 2, 128'h9);
        end else begin
          page_label = $sformatf("load of %0d beats, then stride 8, one record a beat", load);
          push_page(0, 3, 128'h111);
        end
        drain();
      end

    $display("latency_tb: worst case %0d edges for its first record, %0d for its trailer", worst_case_first, worst_case_last);
    $display("latency_tb: maximum %0d core edges over %0d rows, bound %0d", worst, rows_measured, bound);
    $display("latency_tb: bursts taken on consecutive edges from an idle port, maximum %0d core edges (%s)",
             run_worst, run_case);
    $display("latency_tb: bursts, maximum %0d core edges over %0d rows (%s), bound %0d", phase_worst[PHASE_BURST],
             phase_rows[PHASE_BURST], phase_case[PHASE_BURST], BURST_CYCLES);
    $display("latency_tb: behind a dictionary load, maximum %0d core edges over %0d rows (%s), bound %0d",
             phase_worst[PHASE_LOAD], phase_rows[PHASE_LOAD], phase_case[PHASE_LOAD], bound);
    $display("FIGURE latency_burst_cycles %0d", phase_worst[PHASE_BURST]);
    $display("FIGURE latency_load_cycles %0d", phase_worst[PHASE_LOAD]);
    if (over_bound == 0 && worst_case_first == 6 && worst_case_last <= bound
        && phase_worst[PHASE_BURST] <= BURST_CYCLES && phase_worst[PHASE_LOAD] <= bound)
      $display("LATENCY PASS");
    else begin
      $display("LATENCY FAIL: %0d rows over %0d edges or unaccounted, worst case %0d to %0d, bursts %0d over %0d, behind a load %0d over %0d",
               over_bound, bound, worst_case_first, worst_case_last, phase_worst[PHASE_BURST], BURST_CYCLES,
               phase_worst[PHASE_LOAD], bound);
      $fatal(1, "latency bound exceeded");
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("LATENCY FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
