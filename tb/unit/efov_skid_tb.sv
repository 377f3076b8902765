// ============================================================================
// efov_skid_tb.sv
// Skid buffer testbench with random handshakes
// ============================================================================

module efov_skid_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH      = 16;
  localparam int WORDS      = 20000;
  localparam int CLK_HALF   = 500;

  logic             clk       = 1'b0;
  logic             rst       = 1'b1;
  logic             in_valid  = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data   = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  int unsigned      errors    = 0;
  int unsigned      sent      = 0;
  int unsigned      received  = 0;
  int unsigned      busy_cycles = 0;
  int unsigned      valid_permille = 1000;
  int unsigned      ready_permille = 1000;

  always #(CLK_HALF) clk = !clk;

  efov_skid #(
    .WIDTH (WIDTH)
  ) u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Source and sink
  // ==========================================================================

  // Words are numbered, so order, loss and duplication show in the data
  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        sent = sent + 1;
      end
      if (!in_valid || in_ready) begin
        in_valid <= (sent < WORDS) && ($urandom % 1000 < valid_permille);
        in_data  <= WIDTH'(sent);
      end
      out_ready <= ($urandom % 1000 < ready_permille);
    end
  end

  logic             held_valid = 1'b0;
  logic [WIDTH-1:0] held_data;

  int unsigned      reset_edges = 0;

  // The reset is synchronous, so the outputs are checked from the second
  // edge in reset on.
  always @(posedge clk) begin
    if (rst) begin
      if (reset_edges > 0 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail("handshake output high in reset");
      end
      reset_edges = reset_edges + 1;
      held_valid  = 1'b0;
    end else begin
      reset_edges = 0;
      if (held_valid && (!out_valid || out_data !== held_data)) begin
        fail("word withdrawn or changed ready_seen it was taken");
      end
      if (out_valid && out_ready) begin
        if (out_data !== WIDTH'(received)) begin
          fail($sformatf("received %0d, expected %0d", out_data, received));
        end
        received   = received + 1;
        held_valid = 1'b0;
      end else begin
        held_valid = out_valid;
        held_data  = out_data;
      end
      if (received < WORDS) begin
        busy_cycles = busy_cycles + 1;
      end
    end
  end

  // in_ready must come from a register: a change of out_ready between
  // edges must not reach it.
  always @(negedge clk) begin
    logic ready_seen;
    if (!rst) begin
      ready_seen    = in_ready;
      out_ready = !out_ready;
      #1;
      if (in_ready !== ready_seen) begin
        fail("in_ready follows out_ready without a clock edge");
      end
      out_ready = !out_ready;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run_phase(input int unsigned valid_rate, input int unsigned ready_rate, input string name);
    valid_permille = valid_rate;
    ready_permille = ready_rate;
    rst      = 1'b1;
    sent     = 0;
    received = 0;
    busy_cycles = 0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    while (received < WORDS && busy_cycles < 40 * WORDS) begin
      @(posedge clk);
    end
    if (received != WORDS) begin
      fail($sformatf("%s: %0d of %0d words received", name, received, WORDS));
    end
    $display("%s: %0d words in %0d cycles", name, received, busy_cycles);
  endtask

  initial begin
    run_phase(1000, 1000, "full rate");
    if (busy_cycles > WORDS + 4) begin
      fail("full rate phase below one word per cycle");
    end
    run_phase(700, 500, "random");
    run_phase(300, 900, "sparse source");
    run_phase(950, 150, "slow sink");
    $display("%0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "efov_skid_tb FAIL");
    end
    $display("efov_skid_tb PASS");
    $finish;
  end

endmodule
