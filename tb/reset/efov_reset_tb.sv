// ============================================================================
// efov_reset_tb.sv
// Four-state reset bench of efov
// ============================================================================

module efov_reset_tb;

  // --------------------------------------------------------------------------
  // Register map and limits
  // --------------------------------------------------------------------------

  localparam logic [7:0]  CTRL        = 8'h00;
  localparam logic [7:0]  IRQ_ENABLE  = 8'h03;
  localparam logic [7:0]  MOSAIC_SIZE = 8'h07;
  localparam logic [7:0]  FRAME_COUNT = 8'h10;

  // 2 x 2 tiles at the reset pose: the footprint clips, and four tiles are
  // listed, each read and written
  localparam logic [31:0] SIZE_2X2        = 32'h0002_0002;
  localparam int          PASS_TILES      = 4;
  localparam int          PASS_DSC        = 2 * PASS_TILES;
  localparam int          PASS_TLO_BEATS  = 128 * PASS_TILES;

  localparam int          FRAME_BEATS     = 2048;
  localparam int          RESET_CLK_MIN   = 8;
  localparam int          RESET_RCLK_MIN  = 4;
  localparam real         RCLK_PERIOD_NS  = 5.0;
  localparam realtime     DRIVE_DELAY     = 0.1ns;

  // Reset windows in clk edges. rst is registered behind a two-flop
  // synchronizer, so it rises at the third edge after rst_n falls and the
  // ungated port registers hold their reset values from the fourth. It
  // falls at the third edge after rst_n rises.
  localparam int          SYNC_EDGES      = 3;
  localparam int          RESET_HELD_FROM = SYNC_EDGES + 2;
  localparam int          RESET_HELD_TO   = SYNC_EDGES - 1;
  // irq_frame_done follows IRQ_STATUS through a synchronizer and a
  // register on rclk
  localparam int          IRQ_EDGES       = SYNC_EDGES + 1;

  localparam int          IRQ_TIMEOUT     = 20000;
  localparam int          IDLE_CYCLES     = 300;
  localparam int          BUSY_BEAT       = 1000;
  localparam int          BUSY_DESCRIPTOR = 3;
  localparam int          REPORT_LIMIT    = 20;
  localparam longint      WATCHDOG_CYCLES = 120000;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  `include "efov_tb_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #364ps;
      clk = 1'b1;
      #363ps;
      clk = 1'b0;
    end
  end

  initial begin
    rclk = 1'b0;
    #1.3ns;
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2.0 * 1ns);
      rclk = 1'b0;
      #(RCLK_PERIOD_NS / 2.0 * 1ns);
    end
  end

  longint cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Bench state and verdict
  // --------------------------------------------------------------------------

  string       case_name;
  logic        offer_frame;
  int          frame_beat;
  int          beats_taken;
  int          dsc_count;
  int          tlo_count;
  int          reads_pending;
  int          read_beat;
  int unsigned errors;
  longint      clk_checked;
  longint      rclk_checked;

  initial begin
    errors       = 0;
    clk_checked  = 0;
    rclk_checked = 0;
  end

  function automatic void fail(input string message);
    if (errors < REPORT_LIMIT) begin
      $display("[%0t] cycle %0d FAIL %s", $time, cycle, message);
    end
    errors = errors + 1;
  endfunction

  task automatic finish_run();
    int unsigned total;
    total = errors + u_reg.errors;
    $display("RESET RUN case=%s clk_checked=%0d rclk_checked=%0d beats=%0d descriptors=%0d tlo_beats=%0d errors=%0d",
             case_name, clk_checked, rclk_checked, beats_taken, dsc_count, tlo_count, total);
    if (total == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
      $error("efov_reset_tb: %0d errors in case %s", total, case_name);
    end
    $finish;
  endtask

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    fail("watchdog: the case did not end");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Frame source
  // --------------------------------------------------------------------------

  // One frame of made-up samples, offered from beat 0 whenever offer_frame
  // is set. rst_n restarts it, as a system reset would.
  function automatic logic [127:0] beat_data(input int beat);
    logic [127:0] word;
    for (int sample = 0; sample < 16; sample++) begin
      word[8 * sample +: 8] = 8'((beat * 7 + sample * 29 + (beat >> 4) * 3) & 8'hff);
    end
    return word;
  endfunction

  initial begin
    frm_tvalid  = 1'b0;
    frm_tuser   = 1'b0;
    frm_tlast   = 1'b0;
    frm_tdata   = '0;
    offer_frame = 1'b0;
    frame_beat  = 0;
    beats_taken = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        frame_beat = 0;
      end else if (frm_tvalid === 1'b1 && frm_tready === 1'b1) begin
        frame_beat  = frame_beat + 1;
        beats_taken = beats_taken + 1;
      end
      #(DRIVE_DELAY);
      if (offer_frame && rst_n && frame_beat < FRAME_BEATS) begin
        frm_tvalid = 1'b1;
        frm_tuser  = frame_beat == 0;
        frm_tlast  = frame_beat == FRAME_BEATS - 1;
        frm_tdata  = beat_data(frame_beat);
      end else begin
        frm_tvalid = 1'b0;
        frm_tuser  = 1'b0;
        frm_tlast  = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile memory
  // --------------------------------------------------------------------------

  // Descriptors and written beats are always taken. Reads are answered in
  // order with zero tiles from the next cycle on. rst_n drops what is in
  // flight.
  initial begin
    dsc_tready    = 1'b1;
    tlo_tready    = 1'b1;
    tli_tvalid    = 1'b0;
    tli_tlast     = 1'b0;
    tli_tdata     = '0;
    dsc_count     = 0;
    tlo_count     = 0;
    reads_pending = 0;
    read_beat     = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        reads_pending = 0;
        read_beat     = 0;
      end else begin
        if (dsc_tvalid === 1'b1) begin
          dsc_count = dsc_count + 1;
          if (dsc_tdata[63] === 1'b0) begin
            reads_pending = reads_pending + 1;
          end
        end
        if (tli_tvalid === 1'b1 && tli_tready === 1'b1) begin
          read_beat = read_beat + 1;
          if (read_beat == 128) begin
            read_beat     = 0;
            reads_pending = reads_pending - 1;
          end
        end
        if (tlo_tvalid === 1'b1) begin
          tlo_count = tlo_count + 1;
        end
      end
      #(DRIVE_DELAY);
      tli_tvalid = rst_n && reads_pending > 0;
      tli_tlast  = read_beat == 127;
    end
  end

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------

  int   clk_since_fall;
  int   clk_since_rise;
  int   rclk_since_rise;
  int   rclk_since_rrst_rise;
  logic reset_seen;

  initial begin
    clk_since_fall       = 0;
    clk_since_rise       = 0;
    rclk_since_rise      = 0;
    rclk_since_rrst_rise = 0;
    reset_seen           = 1'b0;
  end

  always @(negedge rst_n) begin
    clk_since_fall = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      clk_since_fall = clk_since_fall + 1;
      clk_since_rise = 0;
      if (clk_since_fall >= RESET_HELD_FROM) begin
        reset_seen = 1'b1;
      end
    end else begin
      clk_since_rise = clk_since_rise + 1;
    end
  end

  always @(posedge rclk) begin
    rclk_since_rise      = rst_n  === 1'b1 ? rclk_since_rise + 1      : 0;
    rclk_since_rrst_rise = rrst_n === 1'b1 ? rclk_since_rrst_rise + 1 : 0;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // The control outputs are the stream handshakes, tlo_tlast, reg_ack and
  // irq_frame_done. They must be known at every edge once the first reset
  // has passed its synchronizer. Data outputs must be known while their
  // valid or acknowledge is high. The flags below add the values that a
  // reset leaves.
  logic clk_armed;
  logic rclk_armed;
  logic quiet_frame;
  logic quiet_pass;
  logic quiet_irq;

  initial begin
    clk_armed   = 1'b0;
    rclk_armed  = 1'b0;
    quiet_frame = 1'b0;
    quiet_pass  = 1'b0;
    quiet_irq   = 1'b0;
  end

  // Sampled at the falling edge, half a cycle after the registers moved
  always @(negedge clk) begin
    if (clk_armed) begin
      clk_checked = clk_checked + 1;
      if ($isunknown({frm_tready, tli_tready, tlo_tvalid, tlo_tlast, dsc_tvalid})) begin
        fail($sformatf("unknown control output: frm_tready %b tli_tready %b tlo_tvalid %b tlo_tlast %b dsc_tvalid %b",
                       frm_tready, tli_tready, tlo_tvalid, tlo_tlast, dsc_tvalid));
      end
      if (dsc_tvalid === 1'b1 && $isunknown(dsc_tdata)) begin
        fail("dsc_tdata unknown while dsc_tvalid is high");
      end
      if (tlo_tvalid === 1'b1 && $isunknown(tlo_tdata)) begin
        fail("tlo_tdata unknown while tlo_tvalid is high");
      end
    end

    // every stream handshake is low while rst is high
    if (reset_seen && ((rst_n === 1'b0 && clk_since_fall >= RESET_HELD_FROM) ||
                       (rst_n === 1'b1 && clk_since_rise <= RESET_HELD_TO))) begin
      if ({frm_tready, tli_tready, tlo_tvalid, dsc_tvalid} !== 4'b0000) begin
        fail($sformatf("stream handshake not low in reset: frm_tready %b tli_tready %b tlo_tvalid %b dsc_tvalid %b",
                       frm_tready, tli_tready, tlo_tvalid, dsc_tvalid));
      end
    end

    // CTRL.ENABLE is 0 after reset, and no pass can start before a frame
    if (clk_armed && quiet_frame && frm_tready !== 1'b0) begin
      fail($sformatf("frm_tready %b before CTRL.ENABLE is written", frm_tready));
    end
    if (clk_armed && quiet_pass && {tlo_tvalid, dsc_tvalid} !== 2'b00) begin
      fail($sformatf("tlo_tvalid %b dsc_tvalid %b before the frame's last beat", tlo_tvalid, dsc_tvalid));
    end
  end

  always @(negedge rclk) begin
    if (rclk_armed) begin
      rclk_checked = rclk_checked + 1;
      if ($isunknown({reg_ack, irq_frame_done})) begin
        fail($sformatf("unknown control output: reg_ack %b irq_frame_done %b", reg_ack, irq_frame_done));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail("reg_rdata unknown while reg_ack is high");
      end
    end
    if (rclk_armed && quiet_irq && rclk_since_rise >= IRQ_EDGES && rclk_since_rrst_rise >= IRQ_EDGES &&
        irq_frame_done !== 1'b0) begin
      fail($sformatf("irq_frame_done %b after reset, before the pass ended", irq_frame_done));
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        completed;
    u_reg.access(1'b1, addr, data, rdata, completed);
    if (!completed) begin
      fail($sformatf("write to 0x%02h not completed", addr));
    end
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    logic completed;
    u_reg.access(1'b0, addr, 32'h0, data, completed);
    if (!completed) begin
      fail($sformatf("read of 0x%02h not completed", addr));
    end
  endtask

  // Both resets from time 0, each for its minimum length, with the clocks
  // running. The checks start as each release has passed its synchronizer.
  // A random start can break the block's own assertions before rst is
  // high, since rst itself starts random, so they are off until then.
  task automatic power_up();
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    quiet_frame = 1'b1;
    quiet_pass  = 1'b1;
    quiet_irq   = 1'b1;
    $assertoff(0, dut);
    fork
      begin
        repeat (RESET_HELD_FROM - 1) @(posedge clk);
        $asserton(0, dut);
        repeat (RESET_CLK_MIN - RESET_HELD_FROM + 1) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        repeat (SYNC_EDGES) @(posedge clk);
        clk_armed = 1'b1;
      end
      begin
        repeat (RESET_RCLK_MIN) @(posedge rclk);
        #(DRIVE_DELAY);
        rrst_n = 1'b1;
        repeat (SYNC_EDGES) @(posedge rclk);
        rclk_armed = 1'b1;
        armed      = 1'b1;
      end
    join
  endtask

  // rst_n alone, minimum length, starting just after a clk edge. The
  // outputs may still move until rst has reached the port registers.
  task automatic compute_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (RESET_HELD_FROM - 1) @(posedge clk);
    quiet_frame = 1'b1;
    quiet_pass  = 1'b1;
    quiet_irq   = 1'b1;
    repeat (RESET_CLK_MIN - RESET_HELD_FROM + 1) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic start_frame();
    offer_frame = 1'b1;
    write_register(MOSAIC_SIZE, SIZE_2X2);
    write_register(IRQ_ENABLE, 32'h1);
    quiet_frame = 1'b0;
    write_register(CTRL, 32'h1);
  endtask

  // A frame is offered at once. The block takes it once the registers are
  // set, and its mosaic pass must end in FRAME_DONE.
  task automatic frame_after_reset();
    logic [31:0] count;
    int          dsc_start;
    int          tlo_start;

    dsc_start = dsc_count;
    tlo_start = tlo_count;
    start_frame();

    wait (frame_beat == FRAME_BEATS);
    quiet_pass = 1'b0;
    wait (tlo_count - tlo_start == PASS_TLO_BEATS);
    quiet_irq = 1'b0;

    fork : wait_irq
      begin
        wait (irq_frame_done === 1'b1);
      end
      begin
        repeat (IRQ_TIMEOUT) @(posedge clk);
        fail("no irq_frame_done after the pass");
      end
    join_any
    disable wait_irq;

    if (dsc_count - dsc_start != PASS_DSC) begin
      fail($sformatf("%0d descriptors in the pass, expected %0d", dsc_count - dsc_start, PASS_DSC));
    end
    read_register(FRAME_COUNT, count);
    if (count !== 32'd1) begin
      fail($sformatf("FRAME_COUNT 0x%08h after the first frame since reset", count));
    end
    offer_frame = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  initial begin
    armed    = 1'b0;
    scan_en  = 1'b0;
    scan_in  = '0;
    rst_n    = 1'b0;
    rrst_n   = 1'b0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "power_up";
    end

    power_up();

    case (case_name)
      "power_up": begin
        frame_after_reset();
      end

      "idle": begin
        frame_after_reset();
        repeat (IDLE_CYCLES) @(posedge clk);
        compute_reset();
        frame_after_reset();
      end

      "busy_ingest": begin
        start_frame();
        wait (frame_beat == BUSY_BEAT);
        compute_reset();
        frame_after_reset();
      end

      "busy_pass": begin
        start_frame();
        wait (frame_beat == FRAME_BEATS);
        quiet_pass = 1'b0;
        wait (dsc_count == BUSY_DESCRIPTOR);
        compute_reset();
        frame_after_reset();
      end

      default: begin
        fail({"unknown case ", case_name});
      end
    endcase

    repeat (IDLE_CYCLES) @(posedge clk);
    finish_run();
  end

endmodule
