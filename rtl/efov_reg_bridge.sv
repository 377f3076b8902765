// ============================================================================
// efov_reg_bridge.sv
// Register port crossing between rclk and clk
// ============================================================================

module efov_reg_bridge (
  // Register clock side
  input  logic        rclk,
  input  logic        rrst,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq_frame_done,

  // Compute clock side
  input  logic        clk,
  input  logic        rst,
  input  logic        rrst_clk,
  output logic        acc_valid,
  output logic        acc_wr,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        irq_level,

  input  logic        test_en
);

  // Register clock side
  logic        req_level;
  logic        ack_sync;
  logic        irq_sync;
  logic        take;
  logic        finish;
  logic        hold_wr;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        rclk_gate_en;
  logic        rclk_gated;

  // Compute clock side
  logic        req_sync;
  logic        ack_level;
  logic        loaded;
  logic        settled;
  logic        capture;
  logic [31:0] read_hold;
  logic        clk_gate_en;
  logic        clk_gated;

  // ==========================================================================
  // Register clock side
  // ==========================================================================

  efov_sync2 #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (rclk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  efov_sync2 #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (rclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // A new request is taken only once the previous acknowledge has returned
  // low on both sides.
  assign take   = reg_req && !reg_ack && !req_level && !ack_sync;
  assign finish = req_level && ack_sync;

  // Request handshake
  always_ff @(posedge rclk) begin
    if (rrst) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Interrupt output
  always_ff @(posedge rclk) begin
    if (rrst) begin
      irq_frame_done <= 1'b0;
    end else begin
      irq_frame_done <= irq_sync;
    end
  end

  // Held request and returned data
  assign rclk_gate_en = take || finish || rrst;

  efov_clock_gate u_rclk_gate (
    .clk     (rclk),
    .enable  (rclk_gate_en),
    .test_en (test_en),
    .gclk    (rclk_gated)
  );

  always_ff @(posedge rclk_gated) begin
    if (take) begin
      hold_wr    <= reg_wr;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge rclk_gated) begin
    if (rrst) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_hold;
    end
  end

  // ==========================================================================
  // Compute clock side
  // ==========================================================================

  efov_sync2 #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // The held request is copied in the first cycle of req_sync and performed
  // two cycles later, so that a registered table read would see a settled
  // address. Nothing is performed while rst is high: the access waits.
  assign capture   = req_sync && !ack_level && !loaded;
  assign acc_valid = loaded && settled && req_sync && !rst;

  // Acknowledge handshake
  always_ff @(posedge clk) begin
    if (rrst_clk) begin
      loaded    <= 1'b0;
      settled   <= 1'b0;
      ack_level <= 1'b0;
    end else if (!req_sync) begin
      loaded    <= 1'b0;
      settled   <= 1'b0;
      ack_level <= 1'b0;
    end else if (acc_valid) begin
      loaded    <= 1'b0;
      settled   <= 1'b0;
      ack_level <= 1'b1;
    end else if (loaded) begin
      settled <= 1'b1;
    end else if (capture) begin
      loaded <= 1'b1;
    end
  end

  // Access copy and read data
  assign clk_gate_en = capture || acc_valid || rrst_clk;

  efov_clock_gate u_clk_gate (
    .clk     (clk),
    .enable  (clk_gate_en),
    .test_en (test_en),
    .gclk    (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (capture) begin
      acc_wr    <= hold_wr;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // No reset: a read already performed returns its value from before rst,
  // and the rclk side may still take it while rrst_clk is high.
  always_ff @(posedge clk_gated) begin
    if (acc_valid) begin
      read_hold <= acc_wr ? 32'd0 : acc_rdata;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Written as an immediate assertion so that unknown values before the
  // first reset do not fire it in a four-state simulation.
  always @(posedge clk) begin
    if (acc_valid) begin
      a_no_access_in_reset: assert (!rst);
    end
  end

endmodule
