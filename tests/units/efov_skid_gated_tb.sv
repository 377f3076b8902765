// ============================================================================
// efov_skid_gated_tb.sv
// Unit bench of the skid buffer with gated entries
// ============================================================================

module efov_skid_gated_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int      WIDTH        = 17;
  localparam int      PERIOD       = 1000;
  localparam int      DRIVE_DELAY  = 100;
  localparam int      SAMPLE_AHEAD = 100;
  localparam int      SETTLE       = 50;
  localparam int      REPORT_LIMIT = 8;
  localparam int      IDLE_GAP     = 20;

  typedef logic [WIDTH-1:0] word_t;

  logic  clk       = 1'b0;
  logic  rst       = 1'b1;
  logic  test_en   = 1'b0;
  logic  in_valid  = 1'b0;
  logic  in_ready;
  word_t in_data   = '0;
  logic  out_valid;
  logic  out_ready = 1'b0;
  word_t out_data;

  always #(PERIOD / 2) clk = !clk;

  efov_skid #(
    .WIDTH (WIDTH),
    .GATED (1'b1)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // ==========================================================================
  // Gated clock edges
  // ==========================================================================

  int unsigned entry0_edges = 0;
  int unsigned entry1_edges = 0;

  always @(posedge dut.g_gated.entry0_clk) entry0_edges++;
  always @(posedge dut.g_gated.entry1_clk) entry1_edges++;

  // ==========================================================================
  // Error classes
  // ==========================================================================

  typedef enum int {STREAM, IDLE, HANDSHAKE, HOLD, RESET, ENTRY, GATE, TEST, SHIFT, CLASSES} check_t;

  string       class_name [CLASSES] = '{"stream", "idle", "handshake", "hold", "reset", "entry", "gate", "test",
                                         "shift"};
  int unsigned class_errors [CLASSES];
  int unsigned cycle = 0;

  function automatic void fail(input check_t kind, input string message);
    class_errors[kind]++;
    if (class_errors[kind] <= REPORT_LIMIT) begin
      $display("ERROR %s cycle %0d: %s", class_name[kind], cycle, message);
    end
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  word_t       expected [$];
  int unsigned expected_gap [$];
  word_t       last_out      = '0;
  int unsigned reset_edges   = 0;
  int unsigned release_edges = 0;
  bit          stalled       = 1'b0;
  word_t       stalled_data;
  bit          after_test    = 1'b0;
  int unsigned delivered     = 0;

  int unsigned beats_in         = 0;
  int unsigned beats_out        = 0;
  int unsigned resets           = 0;
  int unsigned first_after_idle = 0;
  int unsigned idle_run         = 0;
  int unsigned test_cycles      = 0;
  int unsigned shift_edges      = 0;
  int unsigned held_shifted     = 0;
  int unsigned beats_after_scan = 0;
  bit          shift_before     = 1'b0;
  word_t       shift_data;

  logic        rst_seen, test_seen, valid_seen, accept_seen, out_valid_seen, out_ready_seen;
  word_t       data_seen, out_seen, entry0_before, entry1_before, entry0_after, entry1_after;
  int unsigned edges0, edges1;

  // One clock edge: stimulus is held from DRIVE_DELAY after the previous
  // edge, the ports are sampled SAMPLE_AHEAD before the edge and the entries
  // again SETTLE after it. Gate edges are counted from one settle point to
  // the next, so a glitch anywhere in the cycle shows as a second edge.
  task automatic step();
    int unsigned edges0_before, edges1_before;

    edges0_before = entry0_edges;
    edges1_before = entry1_edges;

    #(PERIOD - DRIVE_DELAY - SAMPLE_AHEAD);
    rst_seen       = rst;
    test_seen      = test_en;
    valid_seen     = in_valid;
    accept_seen    = in_ready;
    data_seen      = in_data;
    out_valid_seen = out_valid;
    out_ready_seen = out_ready;
    out_seen       = out_data;
    entry0_before  = dut.entry0;
    entry1_before  = dut.entry1;

    #(SAMPLE_AHEAD + SETTLE);
    entry0_after = dut.entry0;
    entry1_after = dut.entry1;
    edges0       = entry0_edges - edges0_before;
    edges1       = entry1_edges - edges1_before;
    cycle++;

    judge();
    #(DRIVE_DELAY - SETTLE);
  endtask

  task automatic judge();
    bit input_fire, output_fire;

    input_fire  = valid_seen && accept_seen;
    output_fire = out_valid_seen && out_ready_seen;

    // Test enable: both gates pass every edge
    if (test_seen) begin
      test_cycles++;
      if (edges0 != 1 || edges1 != 1) begin
        fail(TEST, $sformatf("test_en high, entry gate edges %0d and %0d in one cycle", edges0, edges1));
      end
    end

    // Shift: both entries take in_data at every edge, entry 0 zero in
    // reset, and out_data shows the last word taken
    if (shift_before && !rst_seen && out_seen !== shift_data) begin
      fail(SHIFT, $sformatf("out_data %h after a shift edge, expected in_data %h of that edge", out_seen, shift_data));
    end
    if (test_seen) begin
      shift_edges++;
      if (entry0_after !== (rst_seen ? word_t'(0) : data_seen) || entry1_after !== data_seen) begin
        fail(SHIFT, $sformatf("entries %h %h after a shift edge with in_data %h, rst %b", entry0_after,
                              entry1_after, data_seen, rst_seen));
      end
    end
    shift_before = test_seen && !rst_seen;
    shift_data   = data_seen;

    // Entry gates with test_en low
    if (!test_seen) begin
      if (edges0 > 1 || edges1 > 1) begin
        fail(GATE, $sformatf("entry gate glitch, %0d and %0d edges in one cycle", edges0, edges1));
      end
      if (rst_seen) begin
        if (edges0 != 1) begin
          fail(GATE, "entry 0 gate closed in reset");
        end
        if (edges1 != 0 && !input_fire) begin
          fail(GATE, "entry 1 clocked in reset without a handshake");
        end
      end else if (!input_fire) begin
        if (edges0 != 0 || edges1 != 0) begin
          fail(GATE, $sformatf("entry gate open without a transfer (edges %0d, %0d, in_valid %b in_ready %b)",
                               edges0, edges1, valid_seen, accept_seen));
        end
      end else if (edges0 + edges1 != 1) begin
        fail(GATE, $sformatf("transfer clocked %0d entries", edges0 + edges1));
      end

      if (!rst_seen && !input_fire) begin
        if (entry0_after !== entry0_before || entry1_after !== entry1_before) begin
          fail(ENTRY, $sformatf("entry changed without a transfer: %h %h -> %h %h",
                                entry0_before, entry1_before, entry0_after, entry1_after));
        end
      end else if (!rst_seen) begin
        if (!((entry0_after === data_seen && entry1_after === entry1_before) ||
              (entry1_after === data_seen && entry0_after === entry0_before))) begin
          fail(ENTRY, $sformatf("beat %h not taken into exactly one entry: %h %h -> %h %h", data_seen,
                                entry0_before, entry1_before, entry0_after, entry1_after));
        end
      end else begin
        if (entry0_after !== '0) begin
          fail(RESET, $sformatf("entry 0 reads %h after a reset edge", entry0_after));
        end
        if (!input_fire && entry1_after !== entry1_before) begin
          fail(ENTRY, "entry 1 changed in reset without a handshake");
        end
      end
    end

    // Stream behaviour is not kept while test_en opens the gates, and the
    // test phase ends with a reset.
    if (test_seen || after_test) begin
      if (rst_seen) begin
        after_test = 1'b0;
        clear_reference();
        reset_edges++;
      end
      return;
    end

    // Reset
    if (rst_seen) begin
      if (reset_edges > 0) begin
        if (accept_seen !== 1'b0 || out_valid_seen !== 1'b0) begin
          fail(RESET, $sformatf("in_ready %b out_valid %b in reset", accept_seen, out_valid_seen));
        end
        if (out_seen !== '0) begin
          fail(RESET, $sformatf("out_data %h in reset, not zero", out_seen));
        end
      end
      if (output_fire) begin
        check_output(out_seen);
      end
      if (reset_edges == 0) begin
        resets++;
      end
      reset_edges++;
      release_edges = 0;
      clear_reference();
      return;
    end
    reset_edges = 0;
    release_edges++;

    // Handshake outputs
    if (out_valid_seen !== 1'b1 && out_valid_seen !== 1'b0 || accept_seen !== 1'b1 && accept_seen !== 1'b0) begin
      fail(HANDSHAKE, $sformatf("handshake unknown: in_ready %b out_valid %b", accept_seen, out_valid_seen));
    end
    if (release_edges > 1 && accept_seen !== (expected.size() < 2)) begin
      fail(HANDSHAKE, $sformatf("in_ready %b with %0d beats held", accept_seen, expected.size()));
    end
    if (out_valid_seen === 1'b0 && expected.size() != 0) begin
      fail(STREAM, $sformatf("%0d accepted beats held but out_valid low", expected.size()));
    end
    if (out_valid_seen === 1'b1 && expected.size() == 0) begin
      fail(STREAM, $sformatf("out_valid high with no accepted beat, out_data %h", out_seen));
    end

    // Output word while stalled and while idle
    if (stalled && (out_valid_seen !== 1'b1 || out_seen !== stalled_data)) begin
      fail(HOLD, $sformatf("offered word %h withdrawn or changed to %h", stalled_data, out_seen));
    end
    if (out_valid_seen === 1'b0 && out_seen !== last_out) begin
      if (delivered == 0) begin
        fail(RESET, $sformatf("out_data %h after reset, not zero", out_seen));
      end else begin
        fail(HOLD, $sformatf("out_data %h while idle, last beat %h", out_seen, last_out));
      end
    end

    // Scoreboard
    if (output_fire) begin
      check_output(out_seen);
    end
    stalled      = out_valid_seen && !out_ready_seen;
    stalled_data = out_seen;

    if (input_fire) begin
      expected.push_back(data_seen);
      expected_gap.push_back(idle_run);
      beats_in++;
      if (idle_run >= IDLE_GAP) begin
        first_after_idle++;
      end
    end
    idle_run = valid_seen ? 0 : idle_run + 1;
  endtask

  function automatic void clear_reference();
    expected.delete();
    expected_gap.delete();
    last_out  = '0;
    stalled   = 1'b0;
    delivered = 0;
  endfunction

  task automatic check_output(input word_t word);
    if (expected.size() == 0) begin
      fail(STREAM, $sformatf("beat %h delivered that was never accepted", word));
    end else begin
      word_t       head = expected.pop_front();
      int unsigned gap  = expected_gap.pop_front();
      if (word !== head && gap >= IDLE_GAP) begin
        fail(IDLE, $sformatf("first beat after %0d idle cycles delivered as %h, expected %h", gap, word, head));
      end else if (word !== head) begin
        fail(STREAM, $sformatf("delivered %h, expected %h", word, head));
      end
    end
    last_out = word;
    beats_out++;
    delivered++;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // in_data changes in every cycle, accepted or not, so a beat taken from
  // the wrong cycle shows in the data.
  task automatic drive(input bit valid, input bit ready);
    in_valid  = valid;
    out_ready = ready;
    in_data   = word_t'({$urandom, $urandom});
  endtask

  task automatic random_traffic(input int unsigned cycles, input int unsigned valid_permille,
                                input int unsigned ready_permille);
    repeat (cycles) begin
      drive($urandom_range(999) < valid_permille, $urandom_range(999) < ready_permille);
      step();
    end
  endtask

  task automatic reset_cycles(input int unsigned cycles, input bit traffic);
    rst = 1'b1;
    repeat (cycles) begin
      drive(traffic && $urandom_range(1), traffic && $urandom_range(1));
      step();
    end
    rst = 1'b0;
  endtask

  task automatic idle(input int unsigned cycles, input bit ready);
    repeat (cycles) begin
      drive(1'b0, ready);
      step();
    end
  endtask

  // Long idle with the output empty, then one beat against back-pressure
  task automatic burst_into_empty(input int unsigned gap);
    idle(8, 1'b1);
    idle(gap, $urandom_range(1));
    drive(1'b1, 1'b0);
    step();
    idle($urandom_range(1, 6), 1'b0);
    idle(4, 1'b1);
  endtask

  // Long idle with a stalled word on the output, then one beat into the
  // spare entry, still against back-pressure
  task automatic burst_into_skid(input int unsigned gap);
    idle(8, 1'b1);
    drive(1'b1, 1'b0);
    step();
    idle(gap, 1'b0);
    drive(1'b1, 1'b0);
    step();
    idle($urandom_range(1, 6), 1'b0);
    drive(1'b1, 1'b0);
    step();
    idle(6, 1'b1);
  endtask

  // Single-cycle beats at random spacing
  task automatic sparse_bursts(input int unsigned count);
    repeat (count) begin
      idle($urandom_range(1, 40), $urandom_range(1));
      repeat ($urandom_range(1, 3)) begin
        drive(1'b1, $urandom_range(1));
        step();
      end
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int unsigned seed = 1;

  initial begin
    int unsigned errors;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(PERIOD / 2 + DRIVE_DELAY);

    // Reset from unknown
    reset_cycles(3, 1'b1);
    idle(3, 1'b1);

    // Random handshakes
    random_traffic(600, 1000, 1000);
    random_traffic(600, 700, 500);
    random_traffic(600, 300, 900);
    random_traffic(600, 950, 150);
    random_traffic(600, 50, 50);

    // First transfer after a closed gate
    repeat (20) burst_into_empty($urandom_range(20, 200));
    repeat (20) burst_into_skid($urandom_range(20, 200));
    sparse_bursts(200);

    // Reset in the middle of traffic
    repeat (12) begin
      random_traffic($urandom_range(5, 60), 800, 500);
      reset_cycles($urandom_range(1, 3), 1'b1);
      random_traffic($urandom_range(5, 60), 800, 500);
    end
    repeat (6) begin
      drive(1'b1, 1'b0);
      step();
      idle($urandom_range(1, 3), 1'b0);
      reset_cycles(1, 1'b0);
      idle(30, 1'b0);
      burst_into_empty(30);
    end

    // Test enable opens both gates
    after_test = 1'b1;
    test_en    = 1'b1;
    random_traffic(40, 500, 500);
    idle(20, 1'b0);
    test_en = 1'b0;
    reset_cycles(2, 1'b0);
    random_traffic(400, 600, 600);
    repeat (5) burst_into_skid($urandom_range(20, 100));

    // Scan shift over two held words, traffic with the gates back on their
    // enables but the stream left as the shift left it, then a reset
    repeat (6) begin
      int unsigned beats_before;

      idle(4, 1'b1);
      drive(1'b1, 1'b0);
      step();
      drive(1'b1, 1'b0);
      step();
      idle(2, 1'b0);
      held_shifted += (out_valid === 1'b1 && in_ready === 1'b0);

      after_test = 1'b1;
      test_en    = 1'b1;
      random_traffic($urandom_range(10, 40), 500, 500);
      test_en = 1'b0;
      random_traffic($urandom_range(3, 12), 500, 500);
      reset_cycles(2, 1'b0);

      beats_before = beats_out;
      random_traffic(60, 600, 600);
      idle(4, 1'b1);
      beats_after_scan += beats_out - beats_before;
    end

    // Drain
    idle(10, 1'b1);
    if (expected.size() != 0) begin
      fail(STREAM, $sformatf("%0d accepted beats never delivered", expected.size()));
    end

    errors = 0;
    foreach (class_errors[kind]) errors += class_errors[kind];
    $display("SKID RUN seed=%0d cycles=%0d beats_in=%0d beats_out=%0d first_after_idle=%0d resets=%0d test_cycles=%0d shift_edges=%0d held_shifted=%0d beats_after_scan=%0d errors=%0d",
             seed, cycle, beats_in, beats_out, first_after_idle, resets, test_cycles, shift_edges, held_shifted,
             beats_after_scan, errors);
    $display("SKID ERRORS stream=%0d idle=%0d handshake=%0d hold=%0d reset=%0d entry=%0d gate=%0d test=%0d shift=%0d",
             class_errors[STREAM], class_errors[IDLE], class_errors[HANDSHAKE], class_errors[HOLD], class_errors[RESET],
             class_errors[ENTRY], class_errors[GATE], class_errors[TEST], class_errors[SHIFT]);
    if (errors == 0 && beats_out > 1000 && first_after_idle > 40 && resets > 12 && test_cycles > 40
        && shift_edges > 100 && held_shifted >= 6 && beats_after_scan > 100) begin
      $display("SKID CHECK PASS");
    end else begin
      $display("SKID CHECK FAIL");
      $error("skid unit check failed");
    end
    $finish;
  end

endmodule
