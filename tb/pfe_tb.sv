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

  // PAGE SOURCE
  int unsigned source_idle_percent = 0;
  bit          checks_on = 1'b0;
  longint      core_cycle = 0;
  longint      measured_first = -1;
  longint      measured_last = -1;
  int unsigned measured_beats = 0;
  int unsigned beats_accepted = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (page_tvalid === 1'b1 && page_tready === 1'b1) begin
      if (!rst_core_n)
        fail("page beat accepted while rst_core_n is low");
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
      stimulus.source_open = !page_tlast;
      reference.model_beat(page_tdata, page_tlast);
      if (vectors_on)
        check_emitted();
    end
    if (stimulus.source_q.size() > 0 && (page_tvalid === 1'b1 && page_tready !== 1'b1 || !chance(source_idle_percent))) begin
      page_tvalid <= 1'b1;
      page_tdata <= stimulus.source_q[0].data;
      page_tlast <= stimulus.source_q[0].last;
    end else begin
      page_tvalid <= 1'b0;
      page_tdata <= '0;
      page_tlast <= 1'b0;
    end
  end

  // HOST SINK
  int unsigned sink_ready_percent = 100;
  bit          sink_stopped = 1'b0;
  bit          stop_after_last = 1'b0;

  always @(posedge clk_host) begin
    if (checks_on && host_tvalid === 1'b1 && host_tready === 1'b1) begin
      if (!rst_host_n)
        fail("host beat sent while rst_host_n is low");
      else begin
        reference.observe(host_tdata, host_tlast);
        if (vectors_on)
          check_observed(host_tdata, host_tlast);
      end
      if (stop_after_last && host_tlast === 1'b1) begin
        sink_stopped = 1'b1;
        stop_after_last = 1'b0;
      end
    end
    host_tready <= !sink_stopped && chance(sink_ready_percent);
  end

  // PORT CHECKS

  // Neither port hands over a beat while its own reset is low.
  always @(posedge clk_core)
    if (checks_on && !rst_core_n && page_tready !== 1'b0)
      fail("page_tready not low during the core reset");

  always @(posedge clk_host)
    if (checks_on && !rst_host_n && host_tvalid !== 1'b0)
      fail("host_tvalid not low during the host reset");

  always @(negedge rst_core_n)
    if (checks_on) begin
      #0.001;
      if (page_tready !== 1'b0)
        fail("page_tready still high 1 ps after the core reset was asserted");
    end

  always @(negedge rst_host_n)
    if (checks_on) begin
      #0.001;
      if (host_tvalid !== 1'b0)
        fail("host_tvalid still high 1 ps after the host reset was asserted");
    end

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

  // A valid host beat stays, unchanged, until it is taken.
  bit         host_waiting = 1'b0;
  bit [256:0] host_held;

  always @(negedge rst_host_n)
    host_waiting = 1'b0;

  always @(posedge clk_host) begin
    if (checks_on && host_waiting && rst_host_n) begin
      if (host_tvalid !== 1'b1)
        fail("host_tvalid withdrawn before the beat was taken");
      else if ({host_tlast, host_tdata} !== host_held)
        fail("host beat changed before it was taken");
    end
    host_waiting = rst_host_n && host_tvalid === 1'b1 && host_tready !== 1'b1;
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
    page_tvalid = 1'b0;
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

    case (test_name)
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
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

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
