`timescale 1ns/1ps

module pfe_tb;

  // RULES FROM THE INTERFACE SPECIFICATION
  localparam int TERMS = 11;
  localparam int PROGRAM_BEATS = (TERMS + 3) / 3;
  localparam int RESET_CYCLES = 32;          // shortest reset, in cycles of its own clock
  localparam int PAIR_CYCLES = 32;           // host cycles that make two resets joint or lone
  localparam int HOST_QUIET_CYCLES = 16;     // host_tvalid low after a host reset
  localparam int WINDOW_CYCLES = 5;
  localparam int WINDOW_OUTPUTS = 4;

  localparam int CLOSE_EDGES = 4;            // last edge of its own clock at which a port may transfer in its reset
  localparam int OPEN_EDGES = 3;             // edges after a release at which the port is still closed

  // Assumed where the specification gives no number.
  localparam int CORE_BUSY_CYCLES = 8;       // host cycles for the host side to see a core reset
  localparam int RESUME_CYCLES = 64;         // a port transfers again within this many cycles

  localparam int RESET_ALONE = 0;
  localparam int RESET_JOINT = 1;
  localparam int RESET_CLOSE = 2;

  // CLOCKS
  realtime core_period = 0.889;
  realtime host_period = 1.0;
  realtime core_high;
  realtime host_high;
  realtime host_phase;
  logic    clk_core = 1'b0;
  logic    clk_host = 1'b0;

  // DUT
  logic         rst_core_n;
  logic         rst_host_n;
  logic [255:0] page_tdata;
  logic         page_tvalid;
  logic         page_tlast;
  logic         page_tready;
  logic [255:0] host_tdata;
  logic         host_tvalid;
  logic         host_tlast;
  logic         host_tready;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // REFERENCE MODEL, SCOREBOARD AND STIMULUS
  `include "pfe_tb_model.svh"
  `include "pfe_tb_stimulus.svh"

  pfe_reference reference;
  pfe_stimulus  stimulus;
  string        test_name = "workload";
  bit           verbose = 1'b0;

  function automatic void fail(string message);
    reference.fail(message);
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return stimulus.below(limit);
  endfunction

  function automatic bit chance(int unsigned percent);
    return stimulus.chance(percent);
  endfunction

  function automatic bit [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic bit [255:0] random256();
    return stimulus.random256();
  endfunction

  // VECTOR FILES
  localparam int VECTOR_ROWS = 4096;
  bit [259:0] vector_in  [VECTOR_ROWS];
  bit [259:0] vector_out [VECTOR_ROWS];
  bit         vectors_on = 1'b0;
  int         vector_emitted = 0;
  int         vector_observed = 0;
  int         vector_count = 0;

  function automatic void check_emitted();
    row_t row;
    while (reference.emitted_q.size() > 0) begin
      row = reference.emitted_q.pop_front();
      if (vector_emitted >= vector_count || vector_out[vector_emitted][255:0] != row.data
          || vector_out[vector_emitted][256] != row.last)
        fail($sformatf("bench model and Python model differ at host row %0d", vector_emitted));
      vector_emitted++;
    end
  endfunction

  function automatic void check_observed(bit [255:0] data, bit last);
    if (vector_observed >= vector_count || vector_out[vector_observed][255:0] != data
        || vector_out[vector_observed][256] != last)
      fail($sformatf("host row %0d %s differs from tests/cases/vectors_out.hex", vector_observed,
                     pfe_reference::row_text(data, last)));
    vector_observed++;
  endfunction

  // RESET EDGES
  // Edges of each clock counted since its reset fell (while low) or rose
  // (while high). Both count with nonblocking updates, so every block sees at
  // edge k the count of the edges before it.
  int      core_fall_edges = 0;
  int      core_rise_edges = 1000;
  int      host_fall_edges = 0;
  int      host_rise_edges = 1000;
  realtime core_edge_time = -1.0;
  realtime host_edge_time = -1.0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_fall_edges <= rst_core_n ? 0 : core_fall_edges + 1;
    core_rise_edges <= !rst_core_n ? 0 : core_rise_edges < 1000 ? core_rise_edges + 1 : core_rise_edges;
  end

  always @(posedge clk_host) begin
    host_edge_time = $realtime;
    host_fall_edges <= rst_host_n ? 0 : host_fall_edges + 1;
    host_rise_edges <= !rst_host_n ? 0 : host_rise_edges < 1000 ? host_rise_edges + 1 : host_rise_edges;
  end

  // A beat taken at an edge up to the port's closing edge belongs to the time
  // before the reset, so the model and scoreboard take a reset only after the
  // last edge at which its port may still transfer.
  bit core_reset_pending = 1'b0;
  bit core_reset_applied = 1'b0;
  int core_reset_kind = RESET_ALONE;
  bit host_reset_pending = 1'b0;
  bit host_reset_applied = 1'b0;
  int host_reset_kind = RESET_ALONE;

  always @(posedge rst_core_n)
    core_reset_applied = 1'b0;

  always @(posedge rst_host_n)
    host_reset_applied = 1'b0;

  function automatic void apply_core_reset();
    core_reset_pending = 1'b0;
    core_reset_applied = 1'b1;
    reference.model_core_reset();
    reference.scoreboard_core_reset(core_reset_kind);
    if (core_reset_kind == RESET_JOINT && host_reset_applied)
      reference.scoreboard_joint();
  endfunction

  function automatic void apply_host_reset();
    host_reset_pending = 1'b0;
    host_reset_applied = 1'b1;
    reference.scoreboard_host_reset(host_reset_kind);
    if (host_reset_kind == RESET_JOINT && core_reset_applied)
      reference.scoreboard_joint();
  endfunction

  // PAGE SOURCE
  // The source is reset with rst_core_n. It drops page_tvalid and the rest of
  // an open packet when it sees the reset, which is at the fall itself unless
  // source_lag sets a number of clk_core edges, and it starts again with a
  // header after the release.
  int unsigned source_idle_percent = 0;
  int          source_lag = 0;
  bit          source_awake = 1'b1;
  bit          source_hold = 1'b0;
  int          hold_after_beats = 0;
  logic        source_valid = 1'b0;
  bit          checks_on = 1'b0;
  longint      core_cycle = 0;
  longint      measured_first = -1;
  longint      measured_last = -1;
  int unsigned measured_beats = 0;
  int unsigned beats_accepted = 0;
  int unsigned beats_in_reset = 0;
  int unsigned beats_dropped = 0;
  realtime     accept_time = -1.0;
  bit          accept_header = 1'b0;     // the last beat taken opened a packet
  bit          accept_last = 1'b0;

  assign page_tvalid = source_valid & source_awake;

  function automatic void source_reset();
    int waiting;
    source_awake = 1'b0;
    waiting = stimulus.source_q.size();
    if (stimulus.source_open)
      stimulus.abandon_packet();
    beats_dropped += waiting - stimulus.source_q.size();
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (page_tvalid === 1'b1 && page_tready === 1'b1) begin
      if (!rst_core_n && core_fall_edges >= CLOSE_EDGES)
        fail($sformatf("page beat accepted at clk_core edge %0d of the core reset", core_fall_edges + 1));
      if (rst_core_n && core_rise_edges < OPEN_EDGES)
        fail($sformatf("page beat accepted at clk_core edge %0d after the core reset, while the core is still in it",
                       core_rise_edges + 1));
      if (!rst_core_n)
        beats_in_reset++;
      if (stimulus.source_q.size() == 0)
        fail("page beat accepted with none offered");
      else begin
        if (stimulus.source_q[0].measured) begin
          if (measured_first < 0)
            measured_first = core_cycle;
          measured_last = core_cycle;
          measured_beats++;
        end
        void'(stimulus.source_q.pop_front());
      end
      beats_accepted++;
      accept_time = $realtime;
      accept_header = !stimulus.source_open;
      accept_last = page_tlast;
      if (hold_after_beats > 0) begin
        hold_after_beats--;
        source_hold = hold_after_beats == 0;
      end
      stimulus.source_open = !page_tlast;
      reference.model_beat(page_tdata, page_tlast);
      if (vectors_on)
        check_emitted();
    end
    if (core_reset_pending && core_fall_edges + 1 >= CLOSE_EDGES)
      apply_core_reset();
    if (!rst_core_n && source_awake && core_fall_edges + 1 >= source_lag)
      source_reset();
    else if (rst_core_n)
      source_awake = 1'b1;
    if (source_awake && !source_hold && stimulus.source_q.size() > 0
        && (page_tvalid === 1'b1 && page_tready !== 1'b1 || !chance(source_idle_percent))) begin
      source_valid <= 1'b1;
      page_tdata <= stimulus.source_q[0].data;
      page_tlast <= stimulus.source_q[0].last;
    end else begin
      source_valid <= 1'b0;
      page_tdata <= '0;
      page_tlast <= 1'b0;
    end
  end

  // HOST SINK
  int unsigned sink_ready_percent = 100;
  bit          sink_stopped = 1'b0;
  bit          stop_after_last = 1'b0;
  int          stop_after_rows = 0;
  int unsigned host_beats_in_reset = 0;
  bit          capture_on = 1'b0;
  bit [256:0]  captured_q[$];          // host beats taken, {last, data}

  always @(posedge clk_host) begin
    if (checks_on && host_tvalid === 1'b1 && host_tready === 1'b1) begin
      if (!rst_host_n && host_fall_edges >= CLOSE_EDGES)
        fail($sformatf("host beat sent at clk_host edge %0d of the host reset", host_fall_edges + 1));
      else begin
        if (!rst_host_n)
          host_beats_in_reset++;
        reference.observe(host_tdata, host_tlast);
        if (vectors_on)
          check_observed(host_tdata, host_tlast);
        if (capture_on)
          captured_q.push_back({host_tlast, host_tdata});
      end
      if (stop_after_last && host_tlast === 1'b1) begin
        sink_stopped = 1'b1;
        stop_after_last = 1'b0;
      end
      if (stop_after_rows > 0) begin
        stop_after_rows--;
        if (stop_after_rows == 0)
          sink_stopped = 1'b1;
      end
    end
    if (host_reset_pending && host_fall_edges + 1 >= CLOSE_EDGES)
      apply_host_reset();
    host_tready <= !sink_stopped && chance(sink_ready_percent);
  end

  // PORT CHECKS

  // Both handshake outputs come from flops of their own clock.
  always @(page_tready)
    if (checks_on && $realtime != core_edge_time)
      fail($sformatf("page_tready changed to %b between clk_core edges", page_tready));

  always @(host_tvalid)
    if (checks_on && $realtime != host_edge_time)
      fail($sformatf("host_tvalid changed to %b between clk_host edges", host_tvalid));

  // Each port is closed from its fourth edge in reset at the latest until the
  // logic behind it has left the reset.
  always @(posedge clk_core)
    if (checks_on && (!rst_core_n && core_fall_edges >= CLOSE_EDGES || rst_core_n && core_rise_edges < OPEN_EDGES)
        && page_tready !== 1'b0)
      fail($sformatf("page_tready not low at clk_core edge %0d %s the core reset",
                     rst_core_n ? core_rise_edges + 1 : core_fall_edges + 1, rst_core_n ? "after" : "of"));

  always @(posedge clk_host)
    if (checks_on && !rst_host_n && host_fall_edges >= CLOSE_EDGES && host_tvalid !== 1'b0)
      fail($sformatf("host_tvalid not low at clk_host edge %0d of the host reset", host_fall_edges + 1));

  // Quiet host port after a host reset, and none while the core is in reset.
  int host_edges_released = 1000;
  int host_edges_core_reset = 0;
  bit host_beat_held = 1'b0;

  always @(posedge clk_host) begin
    if (!rst_host_n)
      host_edges_released <= 0;
    else if (host_edges_released < 1000)
      host_edges_released <= host_edges_released + 1;
    if (checks_on && rst_host_n && host_edges_released < HOST_QUIET_CYCLES && host_tvalid !== 1'b0)
      fail($sformatf("host_tvalid high %0d host cycles after the host reset", host_edges_released + 1));

    // A beat already offered when the host side sees the core reset must
    // still go, because a valid beat is never withdrawn. Any later one may not.
    if (rst_core_n) begin
      host_edges_core_reset <= 0;
      host_beat_held <= 1'b0;
    end else begin
      host_edges_core_reset <= host_edges_core_reset + 1;
      if (host_edges_core_reset == CORE_BUSY_CYCLES - 1)
        host_beat_held <= host_tvalid === 1'b1 && host_tready !== 1'b1;
      else if (host_tvalid === 1'b1 && host_tready === 1'b1)
        host_beat_held <= 1'b0;
    end
    if (checks_on && host_edges_core_reset >= CORE_BUSY_CYCLES && host_tvalid === 1'b1 && host_tready === 1'b1
        && !host_beat_held)
      fail("host beat sent while the core is in reset");
  end

  // A valid host beat stays, unchanged, until it is taken or the port closes
  // for a host reset, which is not before the third clk_host edge.
  bit         host_waiting = 1'b0;
  bit [256:0] host_held;

  always @(posedge clk_host) begin
    if (checks_on && host_waiting && (rst_host_n || host_fall_edges < OPEN_EDGES)) begin
      if (host_tvalid !== 1'b1)
        fail("host_tvalid withdrawn before the beat was taken");
      else if ({host_tlast, host_tdata} !== host_held)
        fail("host beat changed before it was taken");
    end
    host_waiting = (rst_host_n || host_fall_edges < OPEN_EDGES) && host_tvalid === 1'b1 && host_tready !== 1'b1;
    host_held = {host_tlast, host_tdata};
  end

  // Outputs are known once the resets have acted.
  always @(posedge clk_core)
    if (checks_on && rst_core_n && $isunknown(page_tready))
      fail("page_tready unknown");

  always @(posedge clk_host)
    if (checks_on && rst_host_n && ($isunknown(host_tvalid) || (host_tvalid === 1'b1 && $isunknown(host_tlast))))
      fail("host_tvalid or host_tlast unknown");

  // SCENARIOS
  `include "pfe_tb_scenarios.svh"

  // MAIN
  initial begin
    int unsigned seed;
    real         period;

    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("host_period_ns=%f", period))
      host_period = period;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reference = new();
    stimulus = new(seed);
    reference.verbose = verbose;

    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    page_tdata = '0;
    page_tlast = 1'b0;
    host_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Half periods in whole picoseconds, so the period itself is exact.
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    host_high = real'(int'(host_period * 500.0)) / 1000.0;
    host_phase = real'(int'(host_period * (50.0 + 0.9 * real'(below(1000))))) / 1000.0;
    fork
      forever begin
        #(core_high) clk_core = 1'b1;
        #(core_period - core_high) clk_core = 1'b0;
      end
      begin
        #(host_phase);
        forever begin
          #(host_high) clk_host = 1'b1;
          #(host_period - host_high) clk_host = 1'b0;
        end
      end
      watchdog();
    join_none

    $display("pfe_tb: test %s, seed %0d, core period %0.3f ns, host period %0.3f ns", test_name, seed, core_period, host_period);
    power_up();

    // A run may name several tests, separated by commas.
    begin
      string tests[$];
      int    start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[i])
        case (tests[i])
          "workload":           test_workload();
          "random_selectivity": test_random_selectivity();
          "vectors":            test_vectors();
          "packets":            test_packets();
          "backpressure":       test_backpressure();
          "mixed":              test_mixed();
          "core_reset":         test_core_reset();
          "host_reset":         test_host_reset();
          "joint_reset":        test_joint_reset();
          "close_resets":       test_close_resets();
          "random_resets":      test_random_resets();
          "reset_edges":        test_reset_edges();
          "open_packet_resets": test_open_packet_resets();
          default:              fail($sformatf("unknown test %s", tests[i]));
        endcase
    end

    finish_bench();
  end

  always @(rst_core_n)
    if (verbose)
      $display("rst_core_n %b at %0.3f ns", rst_core_n, $realtime);

  always @(rst_host_n)
    if (verbose)
      $display("rst_host_n %b at %0.3f ns", rst_host_n, $realtime);

  task automatic finish_bench();
    $display("pfe_tb: %0d page beats accepted, %0d host beats checked, %0d abort trailers, %0d errors",
             beats_accepted, reference.rows_observed, reference.aborts_observed, reference.errors);
    if (core_resets + host_resets > 0)
      $display("pfe_tb: %0d core resets (%0d during a page handshake), %0d host resets (%0d during a host handshake)",
               core_resets, core_resets_in_handshake, host_resets, host_resets_in_handshake);
    if (reference.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", reference.errors, reference.first_error);
      $error("%0d mismatches or port errors", reference.errors);
    end
    $finish;
  endtask

  task automatic watchdog();
    realtime limit;
    limit = 3_000_000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish_bench();
  endtask

endmodule
