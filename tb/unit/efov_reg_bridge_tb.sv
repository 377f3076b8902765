// ============================================================================
// efov_reg_bridge_tb.sv
// Register bridge testbench with both resets
// ============================================================================

module efov_reg_bridge_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CLK_HIGH       = 364;
  localparam int CLK_LOW        = 363;
  localparam int RCLK_HALF      = 2500;
  localparam int RST_CYCLES     = 8;
  localparam int RRST_TIME      = 20000;
  localparam int ACK_TIMEOUT    = 200;
  localparam int SWEEP_CYCLES   = 110;
  localparam logic [7:0] CHECK_ADDR    = 8'h21;
  localparam logic [7:0] SENTINEL_ADDR = 8'h35;

  // ==========================================================================
  // Clocks, resets and device
  // ==========================================================================

  logic        clk    = 1'b0;
  logic        rclk   = 1'b0;
  logic        rst_n  = 1'b0;
  logic        rrst_n = 1'b0;
  logic        rst;
  logic        rrst;
  logic        rrst_clk;

  logic        reg_req   = 1'b0;
  logic        reg_wr    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq_frame_done;
  logic        irq_level = 1'b0;

  logic        acc_valid;
  logic        acc_wr;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  int unsigned rclk_phase;

  initial begin
    rclk_phase = 1 + ($urandom % (2 * RCLK_HALF - 1));
    #(rclk_phase);
    forever begin
      #(RCLK_HALF) rclk = !rclk;
    end
  end

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  efov_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  efov_reset_sync u_rrst_sync (
    .clk         (rclk),
    .rst_n_async (rrst_n),
    .rst         (rrst)
  );

  efov_reset_sync u_rrst_clk_sync (
    .clk         (clk),
    .rst_n_async (rrst_n),
    .rst         (rrst_clk)
  );

  efov_reg_bridge u_dut (
    .rclk           (rclk),
    .rrst           (rrst),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .irq_frame_done (irq_frame_done),
    .clk            (clk),
    .rst            (rst),
    .rrst_clk       (rrst_clk),
    .acc_valid      (acc_valid),
    .acc_wr         (acc_wr),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .irq_level      (irq_level),
    .test_en        (1'b0)
  );

  // ==========================================================================
  // Compute side register model
  // ==========================================================================

  // Cleared by rst only, like the configuration registers of the block
  logic [31:0] model [256];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 256; index++) begin
        model[index] <= 32'd0;
      end
    end else if (acc_valid && acc_wr) begin
      model[acc_addr] <= acc_wdata;
    end
  end

  assign acc_rdata = model[acc_addr];

  // ==========================================================================
  // Access monitor
  // ==========================================================================

  int unsigned errors;
  int unsigned checks;
  int unsigned performed_before;
  int unsigned performed_after;
  int unsigned dropped_count;
  int unsigned transfer_cycles;
  int unsigned perform_count;
  logic        perform_before_reset;
  logic [31:0] perform_rdata;
  logic        rst_seen;

  initial begin
    errors           = 0;
    checks           = 0;
    performed_before = 0;
    performed_after  = 0;
    dropped_count    = 0;
    transfer_cycles  = 0;
  end

  always @(posedge clk) begin
    if (reg_req || reg_ack) begin
      transfer_cycles = transfer_cycles + 1;
    end
  end

  task automatic tally(input logic dropped);
    if (dropped) begin
      dropped_count = dropped_count + 1;
    end else if (perform_before_reset) begin
      performed_before = performed_before + 1;
    end else begin
      performed_after = performed_after + 1;
    end
  endtask

  always @(posedge clk) begin
    if (acc_valid) begin
      perform_count        = perform_count + 1;
      perform_before_reset = !rst_seen;
      perform_rdata        = acc_rdata;
      if (rst) begin
        errors = errors + 1;
        $display("ERROR %0t: access performed while rst is high", $time);
      end
    end
    if (rst) begin
      rst_seen = 1'b1;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, wanted));
    end
  endtask

  task automatic clear_monitor();
    perform_count        = 0;
    perform_before_reset = 1'b0;
    rst_seen             = 1'b0;
  endtask

  // ==========================================================================
  // Register master on rclk
  // ==========================================================================

  // The master shares rrst with the block. It abandons a transfer while
  // rrst is high and reports it as dropped.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic dropped);
    int cycles;

    dropped   = 1'b0;
    read_data = '0;
    cycles    = 0;

    reg_req   <= 1'b1;
    reg_wr    <= write;
    reg_addr  <= address;
    reg_wdata <= data;

    do begin
      @(posedge rclk);
      cycles = cycles + 1;
      if (rrst) begin
        dropped = 1'b1;
      end
    end while (!reg_ack && !dropped && cycles < ACK_TIMEOUT);

    if (!dropped && !reg_ack) begin
      fail($sformatf("no acknowledge for address 0x%02x", address));
    end
    if (!dropped) begin
      read_data = reg_rdata;
      if (write) begin
        expect_equal("write acknowledge data", reg_rdata, 32'd0);
      end
    end

    reg_req <= 1'b0;

    cycles = 0;
    do begin
      @(posedge rclk);
      cycles = cycles + 1;
      if (rrst) begin
        dropped = 1'b1;
      end
    end while (reg_ack && !dropped && cycles < ACK_TIMEOUT);

    if (reg_ack && !dropped) begin
      fail("acknowledge stuck high");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        dropped;

    access(1'b1, address, data, unused_data, dropped);
    if (dropped) begin
      fail("write dropped without a reset");
    end
  endtask

  task automatic read_check(input string what, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    logic        dropped;

    access(1'b0, address, 32'd0, data, dropped);
    if (dropped) begin
      fail($sformatf("%s: read dropped without a reset", what));
    end else begin
      expect_equal(what, data, wanted);
    end
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  task automatic pulse_rst_n(input int delay_cycles);
    repeat (delay_cycles) @(posedge clk);
    #(CLK_LOW / 2);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #(CLK_LOW / 2);
    rst_n = 1'b1;
  endtask

  task automatic pulse_rrst_n(input int delay_cycles);
    repeat (delay_cycles) @(posedge clk);
    #(CLK_LOW / 2);
    rrst_n = 1'b0;
    #(RRST_TIME);
    rrst_n = 1'b1;
  endtask

  task automatic pulse_both(input int delay_cycles);
    repeat (delay_cycles) @(posedge clk);
    #(CLK_LOW / 2);
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    #(RRST_TIME);
    rst_n  = 1'b1;
    rrst_n = 1'b1;
  endtask

  task automatic wait_reset_release();
    while (!rst_n || !rrst_n || rst || rrst || rrst_clk) begin
      @(posedge rclk);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_plain();
    transfer_cycles = 0;
    write_register(8'h04, 32'h1234_5678);
    $display("one write transfer spans %0d clk cycles", transfer_cycles);
    write_register(8'h7F, 32'hCAFE_F00D);
    read_check("plain read 0x04", 8'h04, 32'h1234_5678);
    read_check("plain read 0x7F", 8'h7F, 32'hCAFE_F00D);
    read_check("plain read 0x10", 8'h10, 32'd0);
  endtask

  // rst_n low for its minimum length, starting in every clk cycle of a
  // write and then of a read.
  task automatic test_rst_sweep();
    logic [31:0] data;
    logic        dropped;
    logic [31:0] write_value;

    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      write_value = 32'hA500_0000 | offset;

      clear_monitor();
      fork
        access(1'b1, CHECK_ADDR, write_value, data, dropped);
        pulse_rst_n(offset);
      join
      wait_reset_release();
      tally(dropped);
      if (dropped) begin
        fail($sformatf("rst sweep %0d: write dropped", offset));
      end
      if (perform_count != 1) begin
        fail($sformatf("rst sweep %0d: write performed %0d times", offset, perform_count));
      end
      read_check($sformatf("rst sweep %0d: value after write", offset), CHECK_ADDR,
                 perform_before_reset ? 32'd0 : write_value);

      write_register(CHECK_ADDR, write_value);
      clear_monitor();
      fork
        access(1'b0, CHECK_ADDR, 32'd0, data, dropped);
        pulse_rst_n(offset);
      join
      wait_reset_release();
      tally(dropped);
      if (dropped) begin
        fail($sformatf("rst sweep %0d: read dropped", offset));
      end
      if (perform_count != 1) begin
        fail($sformatf("rst sweep %0d: read performed %0d times", offset, perform_count));
      end
      expect_equal($sformatf("rst sweep %0d: read data", offset), data,
                   perform_before_reset ? write_value : 32'd0);
    end
  endtask

  // rrst_n alone for its minimum length, starting in every clk cycle of a
  // write and then of a read, followed by an access in the first rclk cycle
  // after the reset.
  task automatic test_rrst_sweep();
    logic [31:0] data;
    logic        dropped;
    logic [31:0] write_value;
    logic [31:0] old_value;

    write_register(SENTINEL_ADDR, 32'h5E57_1E10);

    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      old_value   = 32'h0BAD_0000 | offset;
      write_value = 32'h600D_0000 | offset;
      write_register(CHECK_ADDR, old_value);

      clear_monitor();
      fork
        access(1'b1, CHECK_ADDR, write_value, data, dropped);
        pulse_rrst_n(offset);
      join
      wait_reset_release();
      tally(dropped);
      if (perform_count > 1 || (!dropped && perform_count != 1)) begin
        fail($sformatf("rrst sweep %0d: write performed %0d times", offset, perform_count));
      end
      read_check($sformatf("rrst sweep %0d: value after write", offset), CHECK_ADDR,
                 (perform_count == 1) ? write_value : old_value);

      clear_monitor();
      fork
        access(1'b0, CHECK_ADDR, 32'd0, data, dropped);
        pulse_rrst_n(offset);
      join
      wait_reset_release();
      tally(dropped);
      if (perform_count > 1 || (!dropped && perform_count != 1)) begin
        fail($sformatf("rrst sweep %0d: read performed %0d times", offset, perform_count));
      end
      if (!dropped) begin
        expect_equal($sformatf("rrst sweep %0d: read data", offset), data,
                     (perform_count == 1) ? write_value : old_value);
      end
      read_check($sformatf("rrst sweep %0d: sentinel", offset), SENTINEL_ADDR, 32'h5E57_1E10);
    end
  endtask

  // Both resets together for the longer minimum length
  task automatic test_both_sweep();
    logic [31:0] data;
    logic        dropped;

    for (int offset = 0; offset < SWEEP_CYCLES; offset += 3) begin
      write_register(SENTINEL_ADDR, 32'h5E57_1E10);
      clear_monitor();
      fork
        access(1'b1, CHECK_ADDR, 32'h77AA_0000 | offset, data, dropped);
        pulse_both(offset);
      join
      wait_reset_release();
      if (perform_count > 1) begin
        fail($sformatf("both sweep %0d: write performed %0d times", offset, perform_count));
      end
      read_check($sformatf("both sweep %0d: value after write", offset), CHECK_ADDR, 32'd0);
      read_check($sformatf("both sweep %0d: sentinel", offset), SENTINEL_ADDR, 32'd0);
    end
  endtask

  // Access in the first rclk cycle after each reset ends
  task automatic test_first_cycle();
    write_register(CHECK_ADDR, 32'h1111_2222);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(posedge rclk);
    read_check("first access after rst", CHECK_ADDR, 32'd0);

    write_register(CHECK_ADDR, 32'h3333_4444);
    rrst_n = 1'b0;
    #(RRST_TIME);
    rrst_n = 1'b1;
    while (rrst) begin
      @(posedge rclk);
    end
    if (reg_ack) begin
      fail("acknowledge high after rrst");
    end
    read_check("first access after rrst", CHECK_ADDR, 32'h3333_4444);
  endtask

  // Interrupt level and its clearing by rrst
  task automatic test_irq();
    irq_level = 1'b1;
    repeat (4) @(posedge rclk);
    checks = checks + 1;
    if (!irq_frame_done) begin
      fail("irq_frame_done did not follow the level");
    end
    rrst_n = 1'b0;
    repeat (5) @(posedge rclk);
    checks = checks + 1;
    if (irq_frame_done) begin
      fail("irq_frame_done high during rrst");
    end
    rrst_n = 1'b1;
    repeat (6) @(posedge rclk);
    checks = checks + 1;
    if (!irq_frame_done) begin
      fail("irq_frame_done did not return after rrst");
    end
    irq_level = 1'b0;
    repeat (4) @(posedge rclk);
    checks = checks + 1;
    if (irq_frame_done) begin
      fail("irq_frame_done did not fall");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    clear_monitor();
    #(RRST_TIME);
    rst_n  = 1'b1;
    rrst_n = 1'b1;
    wait_reset_release();
    @(posedge rclk);

    checks = checks + 1;
    if (reg_ack !== 1'b0 || irq_frame_done !== 1'b0) begin
      fail("handshake outputs not low after reset");
    end

    test_plain();
    test_rst_sweep();
    $display("rst sweep: %0d performed before the reset, %0d after", performed_before, performed_after);
    performed_before = 0;
    performed_after  = 0;
    test_rrst_sweep();
    $display("rrst sweep: %0d completed, %0d dropped", performed_before + performed_after, dropped_count);
    test_both_sweep();
    test_first_cycle();
    test_irq();

    $display("rclk phase %0d ps, %0d checks, %0d errors", rclk_phase, checks, errors);
    if (errors != 0) begin
      $fatal(1, "efov_reg_bridge_tb FAIL");
    end
    $display("efov_reg_bridge_tb PASS");
    $finish;
  end

  initial begin
    #(400_000_000);
    $fatal(1, "efov_reg_bridge_tb time-out");
  end

endmodule
