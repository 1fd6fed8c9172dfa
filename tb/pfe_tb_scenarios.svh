  // RESETS

  int unsigned core_resets = 0;
  int unsigned host_resets = 0;
  int unsigned core_resets_in_handshake = 0;
  int unsigned host_resets_in_handshake = 0;

  // Two resets count as joint when held together for PAIR_CYCLES host cycles,
  // and as lone ones when PAIR_CYCLES host cycles part them. Anything between is close.
  function automatic int pair_class(realtime gap, realtime second_hold);
    realtime overlap;
    overlap = gap < 0 ? (-gap < second_hold ? -gap : second_hold) : 0;
    if (overlap >= PAIR_CYCLES * host_period - 0.0005)
      return RESET_JOINT;
    if (gap >= PAIR_CYCLES * host_period - 0.0005)
      return RESET_ALONE;
    return RESET_CLOSE;
  endfunction

  // The model and scoreboard take each reset at its port's last possible
  // closing edge (apply_core_reset, apply_host_reset).
  function automatic void assert_core_reset(int kind);
    core_resets++;
    if (page_tvalid === 1'b1 && page_tready === 1'b1)
      core_resets_in_handshake++;
    rst_core_n = 1'b0;
    core_reset_kind = kind;
    core_reset_pending = 1'b1;
    if (source_lag == 0)
      source_reset();
  endfunction

  function automatic void assert_host_reset(int kind);
    host_resets++;
    if (host_tvalid === 1'b1 && host_tready === 1'b1)
      host_resets_in_handshake++;
    rst_host_n = 1'b0;
    host_reset_kind = kind;
    host_reset_pending = 1'b1;
  endfunction

  // A reset that lands on an edge of its own clock races that edge in a
  // zero-delay simulation, so it is moved 2 ps later.
  function automatic bit on_edge(bit core);
    realtime since;
    realtime period;
    period = core ? core_period : host_period;
    since = $realtime - (core ? core_high : host_phase + host_high);
    since = since - period * $floor(since / period);
    return since < 0.0015 || period - since < 0.0015;
  endfunction

  task automatic core_reset_pulse(int kind, int cycles, real fraction);
    @(posedge clk_core);
    #(fraction * core_period);
    assert_core_reset(kind);
    repeat (cycles) @(posedge clk_core);
    #(fraction * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic host_reset_pulse(int kind, int cycles, real fraction);
    @(posedge clk_host);
    #(fraction * host_period);
    assert_host_reset(kind);
    repeat (cycles) @(posedge clk_host);
    #(fraction * host_period);
    rst_host_n = 1'b1;
  endtask

  // The first reset starts at a fraction of its clock's cycle and is held for
  // first_hold. The second starts gap after the first ends, or before it when gap is negative.
  task automatic reset_pair(bit core_first, realtime first_hold, realtime gap, realtime second_hold,
                            real fraction, output int kind);
    kind = pair_class(gap, second_hold);
    if (core_first) begin
      @(posedge clk_core);
      #(fraction * core_period);
      assert_core_reset(kind);
    end else begin
      @(posedge clk_host);
      #(fraction * host_period);
      assert_host_reset(kind);
    end
    fork
      begin
        #(first_hold);
        if (core_first)
          rst_core_n = 1'b1;
        else
          rst_host_n = 1'b1;
      end
      begin
        #(first_hold + gap);
        while (on_edge(!core_first))
          #0.002;
        if (core_first)
          assert_host_reset(kind);
        else
          assert_core_reset(kind);
        #(second_hold);
        if (core_first)
          rst_host_n = 1'b1;
        else
          rst_core_n = 1'b1;
      end
    join
    if (kind == RESET_CLOSE)
      reference.scoreboard_close_end();
  endtask

  // WAITING

  task automatic drain(string label);
    int unsigned waited;
    waited = 0;
    while ((stimulus.source_q.size() != 0 || reference.rows_owed() != 0) && waited < 200_000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 200_000)
      fail($sformatf("%s: %0d page beats not accepted, %0d host beats missing", label,
                     stimulus.source_q.size(), reference.rows_owed()));
    repeat (48) @(posedge clk_host);
    if (reference.settle() != 0)
      fail($sformatf("%s: host beats missing or no host beat after close resets", label));
  endtask

  task automatic wait_resume(string label);
    int cycles;
    cycles = 0;
    while (!(page_tready === 1'b1) && cycles < RESUME_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= RESUME_CYCLES)
      fail($sformatf("%s: page_tready still low %0d core cycles after the reset", label, RESUME_CYCLES));
  endtask

  task automatic report(string label, int unsigned rows_before, int unsigned errors_before);
    $display("scenario %-40s %6d host beats  %s", label, reference.rows_observed - rows_before,
             reference.errors == errors_before ? "ok" : $sformatf("%0d errors", reference.errors - errors_before));
  endtask

  task automatic power_up();
    // Both resets from time zero; nothing is judged before they have acted.
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (4) @(posedge clk_host);
    checks_on = 1'b1;
    repeat (PAIR_CYCLES + 8) @(posedge clk_host);
    rst_core_n = 1'b1;
    #(0.3 * host_period);
    rst_host_n = 1'b1;
    wait_resume("power-up");
  endtask

  task automatic wait_source_empty();
    while (stimulus.source_q.size() != 0)
      @(posedge clk_core);
  endtask

  task automatic wait_host_beats(int unsigned count);
    int unsigned target;
    int          cycles;
    target = reference.rows_observed + count;
    cycles = 0;
    while (reference.rows_observed < target && cycles < 100_000) begin
      @(posedge clk_host);
      cycles++;
    end
  endtask

  task automatic wait_page_blocked(int cycles, string label);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < cycles && waited < 50_000) begin
      @(posedge clk_core);
      waited++;
      low = page_tready === 1'b1 ? 0 : low + 1;
    end
    if (low < cycles)
      fail($sformatf("%s: page_tready never stayed low with the host stopped", label));
  endtask

  // WORKLOAD

  task automatic print_rate(string name);
    longint cycles;
    real    rate;
    cycles = measured_last - measured_first + 1;
    rate = cycles > 0 ? 1000.0 * real'(measured_beats) / real'(cycles) : 0.0;
    $display("FIGURE %s %0.1f", name, rate);
    $display("%s: %0d beats accepted in %0d core cycles", name, measured_beats, cycles);
    if (name == "page_beats_per_kcycle" && measured_beats != cycles)
      fail($sformatf("page port held off %0d cycles under the throughput condition", cycles - measured_beats));
  endtask

  task automatic test_workload();
    int          beats;
    int          pick;
    int unsigned rows_before;
    int unsigned errors_before;
    beats = 12000;
    void'($value$plusargs("beats=%d", beats));
    rows_before = reference.rows_observed;
    errors_before = reference.errors;

    stimulus.push_all_dictionaries();
    stimulus.gate_column = below(8);
    stimulus.plan_program = stimulus.random_program(1'b1, stimulus.gate_column);
    stimulus.push_program(stimulus.plan_program, PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("workload setup");

    stimulus.measuring = 1'b1;
    stimulus.plan_start(beats);
    while (stimulus.plan_index < beats) begin
      pick = below(1000);
      if (pick < 15 && stimulus.reply_fits()) begin
        stimulus.plan_reply();
        stimulus.push_status(0);
      end else if (pick < 22) begin
        stimulus.gate_column = below(8);
        stimulus.push_program(stimulus.random_program(1'b1, stimulus.gate_column), PROGRAM_BEATS);
      end else
        stimulus.push_page(stimulus.random_schema(), 1 + below(24), QUALIFY_WINDOW, 0);
    end
    stimulus.planning = 1'b0;
    stimulus.measuring = 1'b0;
    stimulus.push_status(0);
    drain("workload");
    print_rate("page_beats_per_kcycle");
    report("workload", rows_before, errors_before);
  endtask

  task automatic test_random_selectivity();
    int          beats;
    int unsigned rows_before;
    int unsigned errors_before;
    beats = 8000;
    void'($value$plusargs("beats=%d", beats));
    rows_before = reference.rows_observed;
    errors_before = reference.errors;

    stimulus.push_all_dictionaries();
    stimulus.gate_column = below(8);
    stimulus.push_program(stimulus.rate_program(stimulus.gate_column), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("random selectivity setup");

    stimulus.measuring = 1'b1;
    while (stimulus.source_q.size() < beats)
      stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 32, QUALIFY_RATE, 20);
    stimulus.measuring = 1'b0;
    stimulus.push_status(0);
    drain("random selectivity");
    print_rate("random_beats_per_kcycle");
    report("independent 20% selectivity", rows_before, errors_before);
  endtask

  // VECTORS FROM THE PYTHON MODEL

  task automatic test_vectors();
    int inputs;
    int unsigned rows_before;
    int unsigned errors_before;
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    $readmemh("tests/cases/vectors_in.hex", vector_in);
    $readmemh("tests/cases/vectors_out.hex", vector_out);
    inputs = 0;
    while (inputs < VECTOR_ROWS && !vector_in[inputs][259])
      inputs++;
    vector_count = 0;
    while (vector_count < VECTOR_ROWS && !vector_out[vector_count][259])
      vector_count++;
    if (inputs == 0 || inputs == VECTOR_ROWS || vector_count == VECTOR_ROWS)
      fail("tests/cases vectors missing or without an end mark");
    vectors_on = 1'b1;
    reference.check_vectors = 1'b1;

    source_idle_percent = 15;
    sink_ready_percent = 70;
    for (int i = 0; i < inputs; i++)
      stimulus.push(vector_in[i][255:0], vector_in[i][256]);
    drain("vectors");
    if (vector_observed != vector_count || vector_emitted != vector_count)
      fail($sformatf("vectors: %0d host beats in the file, %0d from the bench model, %0d from the design",
                     vector_count, vector_emitted, vector_observed));
    $display("vectors: %0d page beats, %0d host beats checked against tests/cases", inputs, vector_observed);
    report("Python model vectors", rows_before, errors_before);
  endtask

  // TERM OPERANDS AND BOUNDS

  // A stride-8 data beat whose four records carry value in word 0 and fill in word 1.
  function automatic bit [255:0] lane_beat(bit [31:0] value, bit [31:0] fill);
    bit [255:0] data;
    for (int r = 0; r < 4; r++) begin
      data[64 * r +: 32] = value;
      data[64 * r + 32 +: 32] = fill;
    end
    return data;
  endfunction

  // Four terms at a time, each alone in its product and on a column of its
  // own, test x == 0. A walking one makes every term false, so an operand
  // bit that is lost lets the record through. A zero column among columns of
  // ones makes exactly one term true, so a bit held high or another column
  // leaking into the operand turns the record away.
  function automatic void operand_sweep();
    program_t  predicate;
    bit [63:0] offsets;
    int        term;
    int        column;

    for (int group = 0; group < (TERMS + 3) / 4; group++)
      for (int shift = 0; shift < 8; shift++) begin
        predicate = stimulus.random_program(1'b0, 0);
        predicate.masks = '0;
        for (int p = 0; p < 4; p++) begin
          term = 4 * group + p;
          if (term < TERMS) begin
            predicate.slots[term] = pfe_reference::term_slot(32'h0, 32'hFFFF_FFFF, 3'((term + shift) % 8),
                                                             1'b1, 1'b0, 1'(random32()));
            predicate.masks[p] = TERMS'(1) << term;
          end
        end
        stimulus.push_program(predicate, PROGRAM_BEATS);

        // Every column on word 0
        stimulus.push_page_header(stimulus.fixed_schema(8'd0, 8'h00, 64'h0), 1'b0);
        for (int b = 0; b < 32; b++)
          stimulus.push(lane_beat(32'h1 << b, random32()), b == 31);

        for (int p = 0; p < 4; p++) begin
          term = 4 * group + p;
          if (term >= TERMS)
            continue;
          column = (term + shift) % 8;
          offsets = {8{8'h04}};
          offsets[8 * column +: 8] = 8'(8 * below(32) + below(4));
          stimulus.push_page_header(stimulus.fixed_schema(8'd0, 8'h00, offsets), 1'b0);
          stimulus.push(lane_beat(32'h0, 32'hFFFF_FFFF), 1'b1);
        end
      end
    stimulus.push_status(0);
  endfunction

  // Each bit of each bound decides a range term in every lane. The record
  // equals the bound but for bit k, and its lower bits all pull the other
  // way, so a comparator that skips bit k gives the wrong answer. Bounds of
  // alternating bits make every bit decide in both directions, and records
  // equal to the bound and one either side of it check the ends.
  function automatic void bound_sweep();
    program_t  predicate;
    bit [31:0] bound;
    bit [31:0] value;
    bit [31:0] below_bit;
    bit [2:0]  column;
    bit        word;

    for (int term = 0; term < TERMS; term++)
      for (int pattern = 0; pattern < 3; pattern++)
        for (int upper = 0; upper < 2; upper++) begin
          bound = pattern == 0 ? 32'hAAAA_AAAA : pattern == 1 ? 32'h5555_5555 : random32();
          column = 3'(below(8));
          word = 1'(random32());
          predicate = stimulus.random_program(1'b0, 0);
          if (upper)
            predicate.slots[term] = pfe_reference::term_slot(32'h0, bound, column, 1'b0, 1'b0, 1'(random32()));
          else
            predicate.slots[term] = pfe_reference::term_slot(bound, 32'hFFFF_FFFF, column, 1'b0, 1'b0,
                                                             1'(random32()));
          predicate.masks = '0;
          predicate.masks[below(4)] = TERMS'(1) << term;
          stimulus.push_program(predicate, PROGRAM_BEATS);
          stimulus.push_page_header(stimulus.fixed_schema(8'd0, 8'h00, {8{8'(4 * word)}}), 1'b0);

          // Bound and its neighbours
          stimulus.push(word ? lane_beat(random32(), bound) : lane_beat(bound, random32()), 1'b0);
          stimulus.push(word ? lane_beat(random32(), bound - 1) : lane_beat(bound - 1, random32()), 1'b0);
          stimulus.push(word ? lane_beat(random32(), bound + 1) : lane_beat(bound + 1, random32()), 1'b0);

          for (int k = 0; k < 32; k++) begin
            below_bit = (32'h1 << k) - 1;
            value = bound ^ (32'h1 << k);
            value = value[k] ? value & ~below_bit : value | below_bit;
            stimulus.push(word ? lane_beat(random32(), value) : lane_beat(value, random32()), k == 31);
          end
        end
    stimulus.push_status(0);
  endfunction

  // PACKET TYPES AND MALFORMED CASES

  task automatic test_packets();
    int unsigned rows_before;
    int unsigned errors_before;
    program_t    predicate;
    bit [255:0]  data;

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_status(0);
    drain("power-up status");
    report("status after power-up", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    for (int code = 0; code < 3; code++)
      for (int k = 0; k < 4; k++)
        stimulus.push_page(stimulus.stride_schema(8'(code), random32()), 1 + below(6), QUALIFY_ANY, 0);
    stimulus.push_status(0);
    drain("strides");
    report("strides 8, 16 and 32", rows_before, errors_before);

    // Pages of other schemas and strides follow at once, so the records of
    // one are still queued when the header of the next is taken.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_page(stimulus.fixed_schema(8'd0, 8'hFF, 64'h0706_0504_0302_0100), 6, QUALIFY_ANY, 0);
    stimulus.push_page(stimulus.fixed_schema(8'd1, 8'hFC, 64'h030F_0E0D_0C08_0400), 4, QUALIFY_ANY, 0);
    stimulus.push_page(stimulus.fixed_schema(8'd2, 8'h00, 64'h1C18_1410_0C08_0400), 3, QUALIFY_ANY, 0);
    stimulus.push_page(stimulus.fixed_schema(8'd0, 8'h0F, 64'h0001_0203_0405_0607), 5, QUALIFY_ANY, 0);
    stimulus.push_page(stimulus.fixed_schema(8'd1, 8'hAA, 64'h2B1A_F009_8877_6655), 4, QUALIFY_ANY, 0);
    stimulus.push_page(stimulus.fixed_schema(8'd0, 8'h00, 64'hFFEE_DDCC_BBAA_9988), 3, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    drain("back-to-back schemas");
    report("back-to-back schemas and strides", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 6; i++) begin
      stimulus.push_program(stimulus.random_program(1'b0, 0), PROGRAM_BEATS);
      for (int k = 0; k < 3; k++)
        stimulus.push_page(stimulus.random_schema(), 1 + below(8), QUALIFY_ANY, 0);
      stimulus.push_status(0);
    end
    drain("random programs");
    report("random programs", rows_before, errors_before);

    // Bounds of range and masked-equality terms, raw and coded.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    predicate = stimulus.accept_all_program();
    predicate.slots[0] = pfe_reference::term_slot(32'd100, 32'd200, 3'd2, 1'b0, 1'b0, 1'b0);
    predicate.slots[1] = pfe_reference::term_slot(32'h50, 32'hF0, 3'd2, 1'b1, 1'b0, 1'b1);
    predicate.slots[2] = pfe_reference::term_slot(32'd150, 32'd150, 3'd2, 1'b0, 1'b1, 1'b0);
    predicate.slots[3] = pfe_reference::term_slot(32'd201, 32'd100, 3'd2, 1'b0, 1'b0, 1'b0);
    predicate.slots[4] = pfe_reference::term_slot(32'h8000_0000, 32'hFFFF_FFFE, 3'd2, 1'b0, 1'b0, 1'b1);
    predicate.slots[5] = pfe_reference::term_slot(32'h10, 32'h20, 3'd1, 1'b0, 1'b0, 1'b0);
    predicate.masks[0] = 8'b0000_0001;
    predicate.masks[1] = 8'b0000_0110;
    predicate.masks[2] = 8'b0000_1000;
    predicate.masks[3] = 8'b0011_0000;
    stimulus.push_program(predicate, PROGRAM_BEATS);
    stimulus.push_page_header(stimulus.fixed_schema(8'd2, 8'h02, 64'h1C18_1410_0C08_0100), 1'b0);
    begin
      bit [31:0] values[20];
      values = '{99, 100, 101, 149, 150, 151, 199, 200, 201, 'h50, 'h5A, 'h150, 'hFFFF_FFFF, 0,
                 'h8000_0000, 'h7FFF_FFFF, 'hFFFF_FFFE, 'h8000_0001, 'h10, 'h21};
      for (int i = 0; i < 20; i++) begin
        data = random256();
        data[64 +: 32] = values[i];
        data[8 +: 8] = 8'(values[i]);
        stimulus.push(data, i == 19);
      end
    end
    stimulus.push_status(0);
    drain("term bounds");
    report("term bounds, negate, signed bit", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    predicate = stimulus.accept_all_program();
    predicate.masks = '0;
    stimulus.push_program(predicate, PROGRAM_BEATS);
    stimulus.push_page(stimulus.random_schema(), 3, QUALIFY_ANY, 0);
    stimulus.push_program(stimulus.reject_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.random_schema(), 2, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    drain("no qualifying record");
    report("pages with no qualifying record", rows_before, errors_before);

    // Each malformed case, with a status read after it.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.stride_schema(8'd3, 8'h00), 2, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_page(stimulus.stride_schema(8'hFF, 8'h0F), 1, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'h00), 0, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_page(stimulus.stride_schema(8'd3, 8'h00), 0, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_unknown(8'h00, 0);
    stimulus.push_status(0);
    stimulus.push_unknown(8'h05, 2);
    stimulus.push_unknown(8'hFF, 1);
    stimulus.push_unknown(8'h81, 3);
    stimulus.push_status(0);
    stimulus.push_status(1);
    stimulus.push_status(3);
    stimulus.push_status(0);
    for (int beats = 0; beats <= PROGRAM_BEATS + 2; beats++) begin
      stimulus.push_program(stimulus.accept_all_program(), beats);
      stimulus.push_status(0);
    end
    stimulus.push_page(stimulus.random_schema(), 2, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    drain("malformed packets");
    report("every malformed case", rows_before, errors_before);

    // A short program keeps the slots it does not carry, masks included.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    predicate = stimulus.accept_all_program();
    predicate.slots[0] = pfe_reference::term_slot(32'h0, 32'h0, 3'd0, 1'b0, 1'b0, 1'b0);
    stimulus.push_program(predicate, PROGRAM_BEATS);
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS - 1);
    stimulus.push_page(stimulus.fixed_schema(8'd0, 8'h00, 64'h0400_0400_0400_0400), 2, QUALIFY_ANY, 0);
    predicate = stimulus.reject_all_program();
    stimulus.push_program(predicate, PROGRAM_BEATS + 2);
    stimulus.push_page(stimulus.random_schema(), 2, QUALIFY_ANY, 0);
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("short and long programs");
    report("short and long programs", rows_before, errors_before);

    // A second load over the first, with words that have zero bits.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.load_words.delete();
    for (int i = 0; i < 256; i++)
      stimulus.load_words.push_back(32'hFFFF_FFFF);
    stimulus.push_dictionary(3'd5, 8'd0);
    stimulus.load_words.delete();
    for (int i = 0; i < 256; i++)
      stimulus.load_words.push_back(random32() & random32() & ~(32'h1 << (i % 32)));
    stimulus.push_dictionary(3'd5, 8'd0);
    stimulus.push_readback(3'd5);
    stimulus.push_random_dictionary(3'd5, 8'd250, 2);
    stimulus.push_random_dictionary(3'd2, 8'd7, 33);
    stimulus.push_random_dictionary(3'd6, 8'd10, 0);
    stimulus.push_readback(3'd5);
    stimulus.push_readback(3'd2);
    stimulus.push_status(0);
    drain("dictionary reloads");
    report("dictionary reload, wrap, later write", rows_before, errors_before);

    // Loads and programs in port order against records in flight.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_readback(3'd4);
    stimulus.push_random_dictionary(3'd4, 8'd0, 32);
    stimulus.push_readback(3'd4);
    stimulus.push_readback(3'd4);
    stimulus.push_random_dictionary(3'd4, 8'd128, 4);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'hFF), 8, QUALIFY_ANY, 0);
    stimulus.push_program(stimulus.reject_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'hFF), 8, QUALIFY_ANY, 0);
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.stride_schema(8'd1, 8'h0F), 8, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'hF0), 8, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_status(0);
    drain("port order");
    report("port order of loads, programs, status", rows_before, errors_before);

    // Every term slot on every column, alone in its product: a range whose
    // bounds sit just around the data, then a one-bit masked equality.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int t = 0; t < TERMS; t++)
      for (int c = 0; c < 8; c++)
        for (int masked = 0; masked < 2; masked++) begin
          bit [31:0] high;
          bit [31:0] low;
          bit [31:0] value;
          int        width;
          predicate = stimulus.random_program(1'b0, 0);
          width = below(32);
          high = random32();
          low = high - (random32() >> (31 - width));
          if (masked)
            predicate.slots[t] = pfe_reference::term_slot(random32(), 32'h1 << ((t * 8 + c * 5 + width) % 32),
                                                          3'(c), 1'b1, 1'(random32()), 1'b0);
          else
            predicate.slots[t] = pfe_reference::term_slot(low, high, 3'(c), 1'b0, chance(20), 1'(random32()));
          predicate.masks = '0;
          predicate.masks[below(4)] = TERMS'(1) << t;
          stimulus.push_program(predicate, PROGRAM_BEATS);
          stimulus.push_page_header(stimulus.fixed_schema(8'd0, 8'h00, {8{8'(4 * (c % 2))}}), 1'b0);
          for (int b = 0; b < 8; b++) begin
            data = random256();
            for (int r = 0; r < 4; r++) begin
              width = below(32);
              value = chance(50) ? high + (random32() >> (31 - width)) : low - (random32() >> (31 - width));
              data[64 * r + 32 * (c % 2) +: 32] = masked ? random32() : value;
            end
            stimulus.push(data, b == 7);
          end
        end
    stimulus.push_status(0);
    drain("term sweep");
    report("each term slot on each column", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    operand_sweep();
    drain("operand bits");
    report("each operand bit of each term and column", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    bound_sweep();
    drain("bound bits");
    report("each bound bit deciding a range term", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 150; i++)
      stimulus.push_random_packet(8);
    stimulus.push_status(0);
    drain("random packets");
    report("random packet mix", rows_before, errors_before);
  endtask

  // BACK-PRESSURE

  task automatic test_backpressure();
    int unsigned rows_before;
    int unsigned errors_before;

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    sink_ready_percent = 50;
    source_idle_percent = 30;
    for (int i = 0; i < 120; i++)
      stimulus.push_random_packet(5);
    stimulus.push_status(0);
    drain("random host_tready");
    report("random host_tready and page gaps", rows_before, errors_before);

    // Long stops fill the FIFO and the queue, and the page port must stop.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    sink_ready_percent = 100;
    source_idle_percent = 0;
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    for (int i = 0; i < 24; i++)
      stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 16, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    for (int stop = 0; stop < 4; stop++) begin
      wait_host_beats(20 + below(100));
      sink_stopped = 1'b1;
      wait_page_blocked(300, "long stop");
      repeat (200 + below(1000)) @(posedge clk_host);
      sink_stopped = 1'b0;
    end
    drain("long stops");
    report("long stops, FIFO full, pointer wrap", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 8; i++) begin
      sink_ready_percent = 5 + below(95);
      source_idle_percent = below(60);
      stimulus.push_random_dictionary(3'(below(8)), 8'(random32()), 1 + below(8));
      for (int k = 0; k < 10; k++)
        stimulus.push_page(stimulus.random_schema(), 1 + below(12), QUALIFY_ANY, 0);
      stimulus.push_status(0);
      drain("stop and go");
    end
    report("stop and go with dictionary loads", rows_before, errors_before);
    sink_ready_percent = 100;
    source_idle_percent = 0;
  endtask

  task automatic test_mixed();
    int unsigned rows_before;
    int unsigned errors_before;
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_all_dictionaries();
    for (int round = 0; round < 12; round++) begin
      sink_ready_percent = chance(30) ? 100 : 20 + below(80);
      source_idle_percent = chance(30) ? 0 : below(50);
      for (int i = 0; i < 60; i++)
        stimulus.push_random_packet(10);
      stimulus.push_status(0);
      drain("mixed");
    end
    report("mixed random packets", rows_before, errors_before);
  endtask

  // CORE RESET ALONE

  task automatic test_core_reset();
    int unsigned rows_before;
    int unsigned errors_before;
    real         fractions[4];
    bit [31:0]   old_words[256];
    bit [31:0]   new_words[256];
    int          written;
    int          first_old;
    bit          ordered;

    fractions = '{0.1, 0.35, 0.6, 0.85};
    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("core reset setup");

    // During handshakes in steady traffic, with pages left open.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 6; i++) begin
      stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
      for (int k = 0; k < 6; k++)
        stimulus.push_page(stimulus.random_schema(), 4 + below(12), QUALIFY_ANY, 0);
      repeat (20 + below(60)) @(posedge clk_core);
      core_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.02 + 0.19 * i);
      wait_resume("core reset in traffic");
      stimulus.push_status(0);
      drain("core reset in traffic");
    end
    report("core reset in traffic and mid-packet", rows_before, errors_before);

    // A page left open ends at the reset, the source drops the rest of it, and
    // the masks are clear until the next program.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'h00), 30, QUALIFY_ANY, 0);
    stimulus.push_page(stimulus.stride_schema(8'd1, 8'h00), 4, QUALIFY_ANY, 0);
    while (stimulus.source_q.size() > 20)
      @(posedge clk_core);
    core_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.5);
    stimulus.push_status(0);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'h00), 3, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.stride_schema(8'd0, 8'h00), 3, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    drain("open page");
    report("open page ended, masks cleared", rows_before, errors_before);

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_status(6);
    while (stimulus.source_q.size() > 3)
      @(posedge clk_core);
    core_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.3);
    stimulus.push_unknown(8'h07, 5);
    while (stimulus.source_q.size() > 2)
      @(posedge clk_core);
    core_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.7);
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("open status and unknown packets");
    report("open status read and unknown packet", rows_before, errors_before);

    // Each cycle of a record's way from the page port to the host port.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int k = 0; k < 24; k++)
      for (int f = 0; f < 4; f++) begin
        stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
        stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 1, QUALIFY_ANY, 0);
        wait_source_empty();
        repeat (k) @(posedge clk_core);
        #(fractions[f] * core_period);
        assert_core_reset(RESET_ALONE);
        stimulus.push_status(0);
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(fractions[f] * core_period);
        rst_core_n = 1'b1;
        drain("core reset sweep");
      end
    report("core reset in each cycle of a transfer", rows_before, errors_before);

    // The host stopped: rows stay in the FIFO and go after the reset.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 3; i++) begin
      stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
      sink_stopped = 1'b1;
      for (int k = 0; k < 3; k++)
        stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 4, QUALIFY_ANY, 0);
      wait_source_empty();
      repeat (i * 8) @(posedge clk_core);
      fork
        core_reset_pulse(RESET_ALONE, RESET_CYCLES + 8, 0.4);
        begin
          repeat (12) @(posedge clk_host);
          sink_stopped = 1'b0;
        end
      join
      stimulus.push_status(0);
      drain("core reset with rows in the FIFO");
    end
    report("core reset with rows in the FIFO", rows_before, errors_before);

    // A load cut by the reset keeps a prefix of its words.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.load_words.delete();
    for (int a = 0; a < 256; a++) begin
      old_words[a] = random32();
      new_words[a] = old_words[a] ^ (random32() | 32'h1);
      stimulus.load_words.push_back(old_words[a]);
    end
    stimulus.push_dictionary(3'd6, 8'd0);
    stimulus.push_readback(3'd6);
    drain("load before the cut");
    stimulus.load_words.delete();
    for (int a = 0; a < 256; a++)
      stimulus.load_words.push_back(new_words[a]);
    stimulus.push_dictionary(3'd6, 8'd0);
    while (stimulus.source_q.size() > 32)
      @(posedge clk_core);
    repeat (40 + below(80)) @(posedge clk_core);
    core_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.5);
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_readback(3'd6);
    stimulus.push_status(0);
    drain("load cut by a core reset");
    written = 0;
    first_old = -1;
    ordered = 1'b1;
    for (int a = 0; a < 256; a++) begin
      if (reference.dictionary_uncertain[6][a] || reference.dictionary_unknown[6][a])
        fail($sformatf("dictionary word %0d not read back after the cut load", a));
      else if (reference.dictionary_word[6][a] == new_words[a]) begin
        written++;
        if (first_old >= 0)
          ordered = 1'b0;
      end else if (first_old < 0)
        first_old = a;
    end
    if (!ordered)
      fail("words of the cut load were written out of order");
    $display("cut dictionary load: %0d of 256 words written before the core reset", written);
    report("core reset against a dictionary load", rows_before, errors_before);
  endtask

  // HOST RESET ALONE

  task automatic test_host_reset();
    int unsigned rows_before;
    int unsigned errors_before;
    real         fractions[4];

    fractions = '{0.1, 0.35, 0.6, 0.85};
    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("host reset setup");

    // During handshakes, mostly in the middle of a host packet.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 5; k++)
        stimulus.push_page(stimulus.random_schema(), 4 + below(12), QUALIFY_ANY, 0);
      wait_host_beats(10 + below(40));
      host_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.02 + 0.19 * i);
      stimulus.push_status(0);
      drain("host reset in traffic");
    end
    report("host reset in traffic and mid-packet", rows_before, errors_before);

    // Each cycle of a transfer, from the page beat to the last host beat.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int k = 0; k < 24; k++)
      for (int f = 0; f < 4; f++) begin
        stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 1, QUALIFY_ANY, 0);
        wait_source_empty();
        repeat (k) @(posedge clk_host);
        #(fractions[f] * host_period);
        assert_host_reset(RESET_ALONE);
        repeat (RESET_CYCLES) @(posedge clk_host);
        #(fractions[f] * host_period);
        rst_host_n = 1'b1;
        stimulus.push_status(0);
        drain("host reset sweep");
      end
    report("host reset in each cycle of a transfer", rows_before, errors_before);

    // Queue and FIFO full behind a stopped host.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 10; k++)
        stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 16, QUALIFY_ANY, 0);
      wait_host_beats(3 + 20 * i);
      sink_stopped = 1'b1;
      wait_page_blocked(400, "host reset near full");
      host_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.5);
      sink_stopped = 1'b0;
      stimulus.push_status(0);
      drain("host reset near full");
    end
    report("host reset with queue and FIFO full", rows_before, errors_before);

    // Between packets nothing is discarded.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int k = 0; k < 3; k++)
      stimulus.push_page(stimulus.stride_schema(8'd1, random32()), 6, QUALIFY_ANY, 0);
    wait_host_beats(5);
    stop_after_last = 1'b1;
    wait (sink_stopped);
    repeat (100) @(posedge clk_host);
    host_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.25);
    sink_stopped = 1'b0;
    stimulus.push_status(0);
    drain("host reset between packets");
    report("host reset between packets", rows_before, errors_before);

    // The host stops after a trailer while the FIFO fills with a write every
    // core cycle. The reset makes the host fetch the untaken first row of the
    // next packet again from the FIFO, so a write past the last free row shows.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 6; k++)
        stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 16, QUALIFY_ANY, 0);
      wait_host_beats(5 + below(50));
      stop_after_last = 1'b1;
      wait (sink_stopped);
      wait_page_blocked(300, "host reset at a packet end, FIFO full");
      host_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.3 + 0.4 * i);
      sink_stopped = 1'b0;
      stimulus.push_status(0);
      drain("host reset at a packet end, FIFO full");
    end
    report("host reset at a packet end, FIFO full", rows_before, errors_before);
  endtask

  // BOTH RESETS

  task automatic test_joint_reset();
    int unsigned rows_before;
    int unsigned errors_before;
    int          kind;

    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("joint reset setup");

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 6; k++)
        stimulus.push_page(stimulus.random_schema(), 4 + below(12), QUALIFY_ANY, 0);
      wait_host_beats(10 + below(30));
      reset_pair(i % 2, PAIR_CYCLES * host_period, -PAIR_CYCLES * host_period, PAIR_CYCLES * host_period,
                 0.1 + 0.2 * i, kind);
      if (kind != RESET_JOINT)
        fail("joint reset scenario is not joint");
      wait_resume("joint reset");
      stimulus.push_status(0);
      stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
      stimulus.push_page(stimulus.random_schema(), 3, QUALIFY_ANY, 0);
      stimulus.push_status(0);
      drain("joint reset in traffic");
    end
    report("joint reset in traffic, shortest", rows_before, errors_before);

    // Skewed starts that still overlap for PAIR_CYCLES host cycles.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++)
        stimulus.push_page(stimulus.random_schema(), 4 + below(12), QUALIFY_ANY, 0);
      wait_host_beats(5 + below(30));
      reset_pair(i % 2, (PAIR_CYCLES + 10) * host_period, -(PAIR_CYCLES + 2 + i) * host_period,
                 (PAIR_CYCLES + 4) * host_period, 0.3, kind);
      if (kind != RESET_JOINT)
        fail("skewed joint reset scenario is not joint");
      stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
      stimulus.push_page(stimulus.random_schema(), 3, QUALIFY_ANY, 0);
      stimulus.push_status(0);
      drain("skewed joint reset");
    end
    report("joint reset with skewed starts", rows_before, errors_before);

    // The FIFO full: a joint reset empties it, so no old row may follow.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int k = 0; k < 12; k++)
      stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 16, QUALIFY_ANY, 0);
    wait_host_beats(7);
    sink_stopped = 1'b1;
    wait_page_blocked(300, "joint reset near full");
    reset_pair(1'b1, PAIR_CYCLES * host_period, -PAIR_CYCLES * host_period, PAIR_CYCLES * host_period, 0.6, kind);
    sink_stopped = 1'b0;
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_page(stimulus.random_schema(), 3, QUALIFY_ANY, 0);
    stimulus.push_status(0);
    drain("joint reset near full");
    report("joint reset with the FIFO full", rows_before, errors_before);

    // From an arbitrary state: junk packets, a lone reset of each kind, then both.
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int i = 0; i < 3; i++) begin
      sink_ready_percent = 30 + below(70);
      source_idle_percent = below(30);
      for (int k = 0; k < 20; k++) begin
        if (chance(30))
          stimulus.push(random256(), chance(30));
        else
          stimulus.push_random_packet(20);
      end
      repeat (50 + below(300)) @(posedge clk_core);
      host_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.01 + 0.0098 * below(100));
      repeat (PAIR_CYCLES + 10) @(posedge clk_host);
      core_reset_pulse(RESET_ALONE, RESET_CYCLES, 0.01 + 0.0098 * below(100));
      repeat (PAIR_CYCLES + 10) @(posedge clk_host);
      repeat (below(100)) @(posedge clk_core);
      reset_pair(chance(50), (PAIR_CYCLES + 2) * host_period, -(PAIR_CYCLES + 2) * host_period,
                 (PAIR_CYCLES + 1) * host_period, 0.01 + 0.0098 * below(100), kind);
      stimulus.source_q.delete();
      stimulus.source_open = 1'b0;
      sink_ready_percent = 100;
      source_idle_percent = 0;
      stimulus.push_status(0);
      stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
      stimulus.push_page(stimulus.random_schema(), 4, QUALIFY_ANY, 0);
      stimulus.push_status(0);
      drain("joint reset from an arbitrary state");
    end
    report("joint reset from an arbitrary state", rows_before, errors_before);
  endtask

  // CLOSE PAIRS OF RESETS

  task automatic test_close_resets();
    int unsigned rows_before;
    int unsigned errors_before;
    int          kind;
    int          counts[3];
    realtime     first_hold;
    realtime     second_hold;

    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("close resets setup");
    counts = '{0, 0, 0};

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int order = 0; order < 2; order++)
      for (int gap = -(PAIR_CYCLES + 8); gap <= PAIR_CYCLES + 2; gap++) begin
        stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
        for (int k = 0; k < 3; k++)
          stimulus.push_page(stimulus.stride_schema(8'(below(3)), random32()), 2 + below(4), QUALIFY_ANY, 0);
        wait_host_beats(1 + below(8));
        first_hold = (PAIR_CYCLES + 8) * host_period;
        second_hold = RESET_CYCLES * (order == 0 ? host_period : core_period);
        reset_pair(order == 0, first_hold, gap * host_period + 0.001 * below(900), second_hold,
                   0.01 + 0.0098 * below(100), kind);
        counts[kind]++;
        if (verbose)
          $display("close resets: %s first, gap %0d host cycles, %s at %0.3f ns", order == 0 ? "core" : "host", gap,
                   kind == RESET_JOINT ? "joint" : kind == RESET_ALONE ? "lone" : "close", $realtime);
        stimulus.push_status(0);
        stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
        stimulus.push_page(stimulus.random_schema(), 2, QUALIFY_ANY, 0);
        stimulus.push_status(0);
        drain("close resets");
      end
    $display("close resets: %0d lone, %0d joint, %0d close", counts[RESET_ALONE], counts[RESET_JOINT], counts[RESET_CLOSE]);
    report("gaps and overlaps of the two resets", rows_before, errors_before);
  endtask

  // RANDOM RESETS IN RANDOM TRAFFIC

  task automatic test_random_resets();
    int unsigned rows_before;
    int unsigned errors_before;
    int          kind;
    int          episodes;
    int          counts[3];
    bit          core_first;

    episodes = 40;
    void'($value$plusargs("episodes=%d", episodes));
    counts = '{0, 0, 0};
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    stimulus.push_all_dictionaries();
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.push_status(0);
    drain("random resets setup");

    for (int episode = 0; episode < episodes; episode++) begin
      sink_ready_percent = chance(40) ? 100 : 10 + below(90);
      source_idle_percent = chance(40) ? 0 : below(40);
      stimulus.push_program(stimulus.random_program(1'b0, 0), PROGRAM_BEATS);
      for (int k = 0; k < 4 + below(16); k++)
        stimulus.push_random_packet(6);
      repeat (below(400)) @(posedge clk_core);
      core_first = chance(50);
      case (below(4))
        0: begin
          core_reset_pulse(RESET_ALONE, RESET_CYCLES + below(4), 0.01 + 0.0098 * below(100));
          counts[RESET_ALONE]++;
        end
        1: begin
          host_reset_pulse(RESET_ALONE, RESET_CYCLES + below(4), 0.01 + 0.0098 * below(100));
          counts[RESET_ALONE]++;
        end
        2: begin
          reset_pair(core_first, (PAIR_CYCLES + 4 + below(8)) * host_period, -real'(PAIR_CYCLES + below(4)) * host_period,
                     (PAIR_CYCLES + 8) * host_period, 0.01 + 0.0098 * below(100), kind);
          counts[kind]++;
        end
        default: begin
          reset_pair(core_first, (PAIR_CYCLES + 4) * host_period, (real'(below(70)) - 36.0) * host_period,
                     RESET_CYCLES * (core_first ? host_period : core_period), 0.01 + 0.0098 * below(100), kind);
          counts[kind]++;
        end
      endcase
      if (verbose)
        $display("random resets: episode %0d ended at %0.3f ns", episode, $realtime);
      stimulus.push_status(0);
      drain("random resets");
    end
    sink_ready_percent = 100;
    source_idle_percent = 0;
    $display("random resets: %0d lone, %0d joint, %0d close", counts[RESET_ALONE], counts[RESET_JOINT], counts[RESET_CLOSE]);
    report("random resets in random traffic", rows_before, errors_before);
  endtask

  // RESETS ACROSS ONE CLOCK CYCLE

  localparam int EDGE_OFFSETS = 17;          // reset falls across one cycle, both ends 2 ps from an edge

  int port_open_edges[2][$];                 // core, host: release edge after which the port opened

  function automatic realtime edge_offset(int index, realtime period);
    realtime offset;
    offset = index * period / (EDGE_OFFSETS - 1);
    return offset < 0.002 ? 0.002 : offset > period - 0.002 ? period - 0.002 : offset;
  endfunction

  // Joint reset, which empties the FIFO and sets both pointers to zero.
  task automatic pointers_to_zero();
    sink_stopped = 1'b0;
    @(posedge clk_host);
    #(0.41 * host_period);
    assert_core_reset(RESET_JOINT);
    assert_host_reset(RESET_JOINT);
    repeat (PAIR_CYCLES + 8) @(posedge clk_host);
    rst_core_n = 1'b1;
    #(0.3 * host_period);
    rst_host_n = 1'b1;
    wait_resume("pointers to zero");
    repeat (HOST_QUIET_CYCLES + 8) @(posedge clk_host);
  endtask

  // Term 0 holds when bit 0 of column 0 (record byte 0) is clear.
  function automatic void push_gate_program();
    program_t predicate;
    predicate = stimulus.accept_all_program();
    predicate.slots[0] = pfe_reference::term_slot(32'h0, 32'h1, 3'd0, 1'b1, 1'b0, 1'b0);
    predicate.masks = '0;
    predicate.masks[0] = 1;
    stimulus.push_program(predicate, PROGRAM_BEATS);
  endfunction

  // A stride-8 page of records qualifying records under the gate program.
  function automatic void push_counted_page(int records, int data_beats);
    bit [255:0] data;
    stimulus.push_page_header(stimulus.fixed_schema(8'd0, 8'h00, 64'h0), 1'b0);
    for (int b = 0; b < data_beats; b++) begin
      data = random256();
      for (int r = 0; r < 4; r++)
        data[64 * r] = 4 * b + r >= records;
      stimulus.push(data, b == data_beats - 1);
    end
  endfunction

  // Rows 0 to 0x7E taken, rows 0x7F to 0x8F in the FIFO (write pointer 0x90),
  // row 0x7F on the host port with the host stopped, the trailer of the
  // first page at row trailer_row.
  task automatic host_rows_ready(int trailer_row);
    pointers_to_zero();
    push_gate_program();
    stop_after_rows = 8'h7F;
    push_counted_page(trailer_row, (trailer_row + 3) / 4);
    push_counted_page(142 - trailer_row, (142 - trailer_row + 3) / 4);
    wait_source_empty();
    wait (sink_stopped);
    repeat (40) @(posedge clk_core);
    repeat (8) @(posedge clk_host);
  endtask

  // The host takes row 0x7F at the next clk_host edge.
  task automatic host_restart();
    @(posedge clk_host);
    #(0.5 * host_period);
    sink_stopped = 1'b0;
    @(posedge clk_host);
  endtask

  // Entry k is the value of a port's handshake output just after edge k of its reset.
  task automatic sample_port(bit core, output bit [6:0] after_edge);
    after_edge[0] = core ? page_tready === 1'b1 : host_tvalid === 1'b1;
    if (core)
      @(posedge clk_core);
    else
      @(posedge clk_host);
    for (int k = 1; k <= 6; k++) begin
      if (core)
        @(posedge clk_core);
      else
        @(posedge clk_host);
      after_edge[k] = core ? page_tready === 1'b1 : host_tvalid === 1'b1;
    end
  endtask

  // The port closes at the third edge and is open before it. The fourth is
  // accepted only when the reset fell within a setup window of the first edge.
  localparam realtime CAPTURE_WINDOW = 0.030;

  function automatic int closing_edge(string label, bit [6:0] after_edge, realtime before_first_edge);
    int    edge_number;
    string allowed;
    edge_number = after_edge[3] ? 4 : 3;
    allowed = before_first_edge < CAPTURE_WINDOW ? "3 or 4" : "3";
    if (after_edge[2:0] != 3'b111 || after_edge[6:4] != 3'b000
        || edge_number == 4 && before_first_edge >= CAPTURE_WINDOW)
      fail($sformatf("%s: port open after edges 0 to 6 of the reset: %b, where it closes at edge %s",
                     label, {<<{after_edge}}, allowed));
    return edge_number;
  endfunction

  // Edge after a release at which the port opened.
  task automatic port_opening(bit core, string label, bit record = 1'b1);
    int edges;
    edges = 0;
    while (edges < RESUME_CYCLES) begin
      if (core)
        @(posedge clk_core);
      else
        @(posedge clk_host);
      edges++;
      if ((core ? page_tready : host_tvalid) === 1'b1)
        break;
    end
    if (edges >= RESUME_CYCLES)
      fail($sformatf("%s: port still closed %0d edges after the release", label, RESUME_CYCLES));
    if (record)
      port_open_edges[core ? 0 : 1].push_back(edges - 1);
  endtask

  function automatic string edge_range(int values[$]);
    int low;
    int high;
    if (values.size() == 0)
      return "none";
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      low = values[i] < low ? values[i] : low;
      high = values[i] > high ? values[i] : high;
    end
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // Host reset alone, row 0x7F on the port with the host taking it.
  task automatic host_edge_case(int trailer_row, int offset_index);
    string       label;
    bit [6:0]    after_edge;
    int          closing;
    int          last_row;
    int          expected;
    int unsigned rows_before;
    int unsigned errors_before;
    int unsigned taken_before;

    label = $sformatf("host reset at %0d/%0d, trailer at row %02h", offset_index, EDGE_OFFSETS - 1, trailer_row);
    host_rows_ready(trailer_row);
    rows_before = reference.rows_observed - 8'h7F;
    errors_before = reference.errors;
    host_restart();
    #(edge_offset(offset_index, host_period));
    if (host_tvalid !== 1'b1 || host_tready !== 1'b1 || reference.expect_q.size() == 0
        || !pfe_reference::row_matches(reference.expect_q[0], host_tdata, host_tlast))
      fail($sformatf("%s: row 7F not under transfer on the host port when the reset falls", label));
    taken_before = host_beats_in_reset;
    assert_host_reset(RESET_ALONE);
    sample_port(1'b0, after_edge);
    closing = closing_edge(label, after_edge, host_period - edge_offset(offset_index, host_period));
    if (host_beats_in_reset - taken_before != closing)
      fail($sformatf("%s: %0d host beats taken in the reset, where the port closed at edge %0d", label,
                     host_beats_in_reset - taken_before, closing));
    stimulus.push_status(0);
    repeat (RESET_CYCLES - 7) @(posedge clk_host);
    #(edge_offset(offset_index, host_period));
    rst_host_n = 1'b1;
    port_opening(1'b0, label, 8'h7E + closing == trailer_row);
    drain(label);
    repeat (100) @(posedge clk_host);
    if (host_tvalid !== 1'b0)
      fail($sformatf("%s: host_tvalid high with every written row taken", label));

    // Rows after the last one taken in the reset, through its packet's end, are dropped.
    last_row = 8'h7E + closing;
    if (last_row == trailer_row)
      expected = 144;
    else if (last_row < trailer_row)
      expected = 144 - (trailer_row - last_row);
    else
      expected = last_row + 1;
    if (reference.rows_observed - rows_before != expected + 1)
      fail($sformatf("%s: %0d rows delivered, where rows 0 to %02h and the rest of the open packet give %0d", label,
                     reference.rows_observed - rows_before - 1, last_row, expected));
    if (verbose)
      $display("%s: port closed at edge %0d, %0d rows", label, closing, expected);
  endtask

  // Core reset alone with beats streaming. The beat taken at the edge before
  // the fall is a header or a packet's last beat, and with source_lag set the
  // source keeps offering beats for that many edges of the reset.
  task automatic core_edge_case(int lag, bit header, int offset_index);
    string       label;
    bit [6:0]    after_edge;
    int          closing;
    int          taken;
    int          expected;
    int          started;
    int unsigned pushed;
    int unsigned accepted_before;
    int unsigned dropped_before;
    int unsigned in_reset_before;

    label = $sformatf("core reset at %0d/%0d, %s before, source lag %0d", offset_index, EDGE_OFFSETS - 1,
                      header ? "header" : "last beat", lag);
    accepted_before = beats_accepted;
    dropped_before = beats_dropped;
    in_reset_before = beats_in_reset;
    pushed = stimulus.source_q.size();
    for (int k = 0; k < 8; k++)
      push_counted_page(0, 2);
    pushed = stimulus.source_q.size() - pushed;
    started = beats_accepted;
    forever begin
      @(posedge clk_core);
      #0.001;
      if (beats_accepted - started >= 5 && accept_time == core_edge_time && (header ? accept_header : accept_last))
        break;
      if (stimulus.source_q.size() < 4) begin
        fail($sformatf("%s: no beat of the kind wanted before the reset", label));
        break;
      end
    end
    #(edge_offset(offset_index, core_period) - 0.001);
    if (page_tready !== 1'b1 || page_tvalid !== 1'b1)
      fail($sformatf("%s: no page beat under transfer when the reset falls", label));
    source_lag = lag;
    assert_core_reset(RESET_ALONE);
    sample_port(1'b1, after_edge);
    closing = closing_edge(label, after_edge, core_period - edge_offset(offset_index, core_period));
    taken = beats_in_reset - in_reset_before;
    expected = lag < closing ? lag : closing;
    if (taken != expected)
      fail($sformatf("%s: %0d page beats taken in the reset, where the source offered %0d edges and the port closed at edge %0d",
                     label, taken, lag, closing));
    repeat (RESET_CYCLES - 7) @(posedge clk_core);
    #(edge_offset(offset_index, core_period));
    rst_core_n = 1'b1;
    source_lag = 0;
    port_opening(1'b1, label);
    push_gate_program();
    stimulus.push_status(0);
    drain(label);

    // Each beat offered was taken once or dropped by the source in its reset.
    if (beats_accepted - accepted_before + beats_dropped - dropped_before != pushed + PROGRAM_BEATS + 2)
      fail($sformatf("%s: %0d beats offered, %0d taken and %0d dropped", label, pushed + PROGRAM_BEATS + 2,
                     beats_accepted - accepted_before, beats_dropped - dropped_before));
    if (verbose)
      $display("%s: port closed at edge %0d, %0d beats taken in the reset", label, closing, taken);
  endtask

  // Both resets, each at the same fraction of its own clock's cycle, with row
  // 0x7F on the host port and page beats streaming.
  task automatic joint_edge_case(int offset_index, bit header);
    string       label;
    bit [6:0]    core_after;
    bit [6:0]    host_after;
    int          core_closing;
    int          host_closing;
    int unsigned rows_before;
    int unsigned host_taken;
    int unsigned page_taken;
    bit [255:0]  data;

    label = $sformatf("both resets at %0d/%0d, %s before", offset_index, EDGE_OFFSETS - 1,
                      header ? "header" : "last beat");
    host_rows_ready(8'h80);
    rows_before = reference.rows_observed - 8'h7F;
    host_taken = host_beats_in_reset;
    page_taken = beats_in_reset;
    for (int k = 0; k < 12; k++) begin
      stimulus.push_page_header(stimulus.fixed_schema(8'd0, 8'h00, 64'h0), 1'b0);
      for (int b = 0; b < 2; b++) begin
        data = random256();
        for (int r = 0; r < 4; r++)
          data[64 * r] = 1'b1;
        stimulus.push(data, b == 1);
      end
    end
    source_lag = 3;
    fork
      begin
        host_restart();
        #(edge_offset(offset_index, host_period));
        if (host_tvalid !== 1'b1 || host_tready !== 1'b1)
          fail($sformatf("%s: row 7F not under transfer on the host port when the reset falls", label));
        assert_host_reset(RESET_JOINT);
        sample_port(1'b0, host_after);
      end
      begin
        repeat (4) @(posedge clk_core);
        forever begin
          @(posedge clk_core);
          #0.001;
          if (accept_time == core_edge_time && (header ? accept_header : accept_last))
            break;
        end
        #(edge_offset(offset_index, core_period) - 0.001);
        assert_core_reset(RESET_JOINT);
        sample_port(1'b1, core_after);
      end
    join
    host_closing = closing_edge({label, ", host port"}, host_after,
                                host_period - edge_offset(offset_index, host_period));
    core_closing = closing_edge({label, ", page port"}, core_after,
                                core_period - edge_offset(offset_index, core_period));
    if (host_beats_in_reset - host_taken != host_closing)
      fail($sformatf("%s: %0d host beats taken in the reset, where the port closed at edge %0d", label,
                     host_beats_in_reset - host_taken, host_closing));
    if (beats_in_reset - page_taken != 3)
      fail($sformatf("%s: %0d page beats taken in the reset from a source that offered three", label,
                     beats_in_reset - page_taken));
    repeat (PAIR_CYCLES + 4) @(posedge clk_host);
    rst_core_n = 1'b1;
    #(0.3 * host_period);
    rst_host_n = 1'b1;
    source_lag = 0;
    fork
      port_opening(1'b1, label, 1'b0);
      port_opening(1'b0, label, 1'b0);
    join_none
    stimulus.source_q.delete();
    push_gate_program();
    push_counted_page(3, 1);
    stimulus.push_status(0);
    drain(label);

    // The rows taken before and in the reset, then the page and reply after it
    if (reference.rows_observed - rows_before != 8'h7F + host_closing + 5)
      fail($sformatf("%s: %0d rows delivered, where rows 0 to %02h and five after the reset were written", label,
                     reference.rows_observed - rows_before, 8'h7E + host_closing));
  endtask

  task automatic test_reset_edges();
    int unsigned rows_before;
    int unsigned errors_before;
    int          trailers[5];

    // Host reset alone
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    trailers = '{8'h7E, 8'h7F, 8'h80, 8'h81, 8'h82};
    foreach (trailers[t])
      for (int i = 0; i < EDGE_OFFSETS; i++)
        host_edge_case(trailers[t], i);
    report("host reset across a clk_host cycle", rows_before, errors_before);

    // Core reset alone
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    sink_stopped = 1'b0;
    for (int lag = 0; lag <= 5; lag += 3)
      for (int header = 0; header < 2; header++)
        for (int i = 0; i < EDGE_OFFSETS; i++)
          core_edge_case(lag, header, i);
    report("core reset across a clk_core cycle", rows_before, errors_before);

    // Both resets
    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    for (int header = 0; header < 2; header++)
      for (int i = 0; i < EDGE_OFFSETS; i++)
        joint_edge_case(i, header);
    report("both resets across a cycle of each clock", rows_before, errors_before);

    $display("reset edges: page_tready high again after clk_core edge %s of the release, host_tvalid with a row waiting after clk_host edge %s",
             edge_range(port_open_edges[0]), edge_range(port_open_edges[1]));
  endtask

  // OPEN PAGE AT TWO RESETS

  // Finds the records and trailer of a page, by its id, among the captured host beats.
  function automatic int find_trailer(bit [31:0] page_id, output int found);
    int index;
    found = 0;
    index = -1;
    foreach (captured_q[i])
      if (captured_q[i][256] && captured_q[i][7:0] == 8'hE1 && captured_q[i][63:32] == page_id) begin
        found++;
        index = i;
      end
    return index;
  endfunction

  // A page is open at a core reset and a host reset at the given offset,
  // in host cycles from the fall of rst_core_n to the fall of rst_host_n. Its
  // first data beat after the resets looks like the header of a load into
  // column 5, so a beat taken as a header writes the dictionary.
  task automatic open_packet_case(real host_offset);
    bit [31:0]  words[256];
    schema_t    schema;
    bit [255:0] data;
    bit [31:0]  page_id;
    bit [31:0]  readback_id;
    bit [255:0] reply;
    realtime    core_fall;
    realtime    host_fall;
    realtime    core_hold;
    realtime    host_hold;
    realtime    gap;
    int         kind;
    int         found;
    int         index;
    int         replies;
    int unsigned rows_before;
    int unsigned errors_before;

    rows_before = reference.rows_observed;
    errors_before = reference.errors;
    core_hold = 33 * core_period;
    host_hold = 33 * host_period;
    if (host_offset < 0)
      gap = -host_offset * host_period - host_hold;
    else
      gap = host_offset * host_period - core_hold;
    kind = pair_class(gap, host_offset < 0 ? core_hold : host_hold);

    // Every record qualifies, and column 5 holds known words
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    stimulus.load_words.delete();
    for (int a = 0; a < 256; a++) begin
      words[a] = random32();
      stimulus.load_words.push_back(words[a]);
    end
    stimulus.push_dictionary(3'd5, 8'd0);
    schema = stimulus.fixed_schema(8'd0, 8'h20, 64'h0000_0000_0000_0000);
    stimulus.push_page_header(schema, 1'b0);
    for (int b = 0; b < 2; b++) begin
      data = random256();
      for (int r = 0; r < 4; r++)
        data[64 * r +: 8] = 8'(4 * b + r);
      stimulus.push(data, b == 1);
    end
    drain("open packet setup");

    // Header and two data beats, then the source waits
    captured_q.delete();
    capture_on = 1'b1;
    stimulus.push_page(stimulus.stride_schema(8'd0, random32()), 4, QUALIFY_ANY, 0);
    hold_after_beats = 3;
    wait (source_hold);
    repeat (20) @(posedge clk_core);
    if (host_offset < 0) begin
      repeat (int'($ceil(-host_offset * host_period / core_period))) @(posedge clk_core);
    end
    #(0.37 * core_period);

    fork
      begin
        if (host_offset < 0)
          #(-host_offset * host_period);
        while (on_edge(1'b1))
          #0.002;
        core_fall = $realtime;
        assert_core_reset(kind);
        #(core_hold);
        rst_core_n = 1'b1;
      end
      begin
        if (host_offset > 0)
          #(host_offset * host_period);
        while (on_edge(1'b0))
          #0.002;
        host_fall = $realtime;
        assert_host_reset(kind);
        #(host_hold);
        rst_host_n = 1'b1;
      end
    join
    if (kind == RESET_CLOSE)
      reference.scoreboard_close_end();
    if (stimulus.source_q.size() != 0)
      fail("open packet: the page source kept beats of the packet open at the core reset");
    wait_resume("open packet");
    repeat (HOST_QUIET_CYCLES + 8) @(posedge clk_host);

    // A new page, whose first data beat reads as a load header for column 5
    stimulus.push_page_header(stimulus.stride_schema(8'd0, random32()), 1'b0);
    page_id = stimulus.source_q[$].data[63:32];
    for (int b = 0; b < 3; b++) begin
      data = random256();
      if (b == 0)
        data[23:0] = 24'h00_05_03;
      stimulus.push(data, b == 2);
    end

    // Words 0 to 7 of column 5 read back
    stimulus.push_program(stimulus.accept_all_program(), PROGRAM_BEATS);
    schema = stimulus.fixed_schema(8'd0, 8'h20, {8{8'(8 * below(32) + 3)}});
    stimulus.push_page_header(schema, 1'b0);
    readback_id = stimulus.source_q[$].data[63:32];
    for (int b = 0; b < 2; b++) begin
      data = random256();
      for (int r = 0; r < 4; r++)
        data[8 * (8 * r + 3) +: 8] = 8'(4 * b + r);
      stimulus.push(data, b == 1);
    end
    stimulus.push_status(0);
    source_hold = 1'b0;
    drain("open packet");
    capture_on = 1'b0;

    index = find_trailer(page_id, found);
    if (found != 1)
      fail($sformatf("open packet: the page sent after the resets has %0d trailers", found));
    else if (captured_q[index][95:64] != 32'd12 || captured_q[index][127:96] != 32'd0)
      fail($sformatf("open packet: the page sent after the resets evaluated %0d records and sent %0d",
                     captured_q[index][95:64], captured_q[index][127:96]));
    index = find_trailer(readback_id, found);
    if (found != 1 || index < 8)
      fail($sformatf("open packet: the read-back page has %0d trailers", found));
    else
      for (int code = 0; code < 8; code++)
        if (captured_q[index - 8 + code][256] || captured_q[index - 8 + code][32 * 5 +: 32] != words[code])
          fail($sformatf("open packet: column 5 word %0d reads %08h, loaded %08h", code,
                         captured_q[index - 8 + code][32 * 5 +: 32], words[code]));
    replies = 0;
    foreach (captured_q[i])
      if (captured_q[i][256] && captured_q[i][7:0] == 8'hE2) begin
        replies++;
        reply = captured_q[i][255:0];
      end
    if (replies == 0)
      fail("open packet: no status reply");
    else if (reply[95:64] != 2 || reply[191:160] != 0 || reply[255:224] != 0)
      fail($sformatf("open packet: status counts %0d pages, %0d malformed packets, %0d loads after the resets",
                     reply[95:64], reply[191:160], reply[255:224]));
    report($sformatf("open page, host reset %0.1f host cycles %s, %s", host_offset < 0 ? -host_offset : host_offset,
                     host_offset < 0 ? "before" : "after",
                     kind == RESET_JOINT ? "joint" : kind == RESET_ALONE ? "alone" : "close"),
           rows_before, errors_before);
    if (verbose)
      $display("open packet: rst_host_n fell %0.3f ns after rst_core_n", host_fall - core_fall);
  endtask

  task automatic test_open_packet_resets();
    real offsets[$];
    offsets = '{-100.0, -70.0, -50.0, -40.3, -33.0, -26.6, -20.0, -12.5, -10.0, -5.2, -1.0, 0.0, 0.4, 3.0, 6.7,
                10.0, 14.5, 20.0, 25.3, 29.0, 31.8, 36.0, 45.0, 58.0, 66.0, 100.0};
    for (int i = 0; i < offsets.size(); i++)
      open_packet_case(offsets[i]);
  endtask
