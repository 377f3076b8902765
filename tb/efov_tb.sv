// ============================================================================
// efov_tb.sv
// Self-checking top-level testbench of efov
// ============================================================================

module efov_tb;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] CTRL           = 8'h00;
  localparam logic [7:0] STATUS         = 8'h01;
  localparam logic [7:0] IRQ_STATUS     = 8'h02;
  localparam logic [7:0] IRQ_ENABLE     = 8'h03;
  localparam logic [7:0] MIN_COEF       = 8'h04;
  localparam logic [7:0] MOSAIC_BASE_LO = 8'h05;
  localparam logic [7:0] MOSAIC_BASE_HI = 8'h06;
  localparam logic [7:0] MOSAIC_SIZE    = 8'h07;
  localparam logic [7:0] POSE_X         = 8'h08;
  localparam logic [7:0] POSE_Y         = 8'h09;
  localparam logic [7:0] POSE_THETA     = 8'h0A;
  localparam logic [7:0] FIT_COUNT      = 8'h0B;
  localparam logic [7:0] ELEV_SUM       = 8'h0C;
  localparam logic [7:0] SEARCH_CYCLES  = 8'h0D;
  localparam logic [7:0] PASS_CYCLES    = 8'h0E;
  localparam logic [7:0] WARP_LATENCY   = 8'h0F;
  localparam logic [7:0] FRAME_COUNT    = 8'h10;
  localparam logic [7:0] ID             = 8'h11;
  localparam logic [7:0] DECAY_FIRST    = 8'h40;

  localparam logic [31:0] STATUS_BUSY        = 32'h01;
  localparam logic [31:0] STATUS_RECEIVING   = 32'h02;
  localparam logic [31:0] STATUS_SEARCHING   = 32'h04;
  localparam logic [31:0] STATUS_PASS_ACTIVE = 32'h10;
  localparam logic [31:0] STATUS_PREV_VALID  = 32'h20;

  localparam logic [31:0] IRQ_FRAME_DONE     = 32'h01;
  localparam logic [31:0] IRQ_WRITE_IGNORED  = 32'h08;
  localparam logic [31:0] IRQ_ALL            = 32'h1F;

  // The bench expects the revision that its build gives, and only the
  // project's RTL runs hand the same value to the block.
`ifdef EFOV_REVISION
  localparam logic [7:0]  REVISION           = `EFOV_REVISION;
`else
  localparam logic [7:0]  REVISION           = 8'h01;
`endif
  localparam logic [31:0] ID_VALUE           = {16'hEF0A, 8'h00, REVISION};

  // --------------------------------------------------------------------------
  // Bench limits
  // --------------------------------------------------------------------------

  localparam int  CHECK_READS       = 7;
  localparam int  MAX_REG_LINES     = 4096;
  localparam int  RESET_CLK_MIN     = 8;
  localparam int  RESET_RCLK_MIN    = 4;
  localparam real RCLK_PERIOD_NS    = 5.0;
  localparam real RCLK_SKEW_NS      = 0.5;
  localparam real CLK_SKEW_NS       = 0.1;
  localparam int  PASS_TOLERANCE    = 4;
  localparam int  IRQ_FALL_RCLK     = 24;
  localparam int  ERROR_LIMIT       = 40;
  localparam int  MOSAIC_TILES      = 512;
  localparam int  SEARCH_SLACK      = 1024;
  localparam int  AHEAD_BEATS_MIN   = 16;

  // The search ends within 262,144/LANES cycles of the last beat. The bench
  // cannot read the parameter inside a netlist, so its build passes the
  // design's LANES as EFOV_LANES, and a bench built without it fails.
`ifdef EFOV_LANES
  localparam int  LANES             = `EFOV_LANES;
`else
  localparam int  LANES             = 0;
`endif
  localparam int  SEARCH_LIMIT      = LANES > 0 ? 262144 / LANES : 0;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  `include "efov_tb_dut.svh"

  efov_tb_frame_source u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .frm_tvalid (frm_tvalid),
    .frm_tuser  (frm_tuser),
    .frm_tlast  (frm_tlast),
    .frm_tdata  (frm_tdata),
    .frm_tready   (frm_tready),
    .passes_ended (u_adapter.passes_ended)
  );

  efov_tb_tile_adapter #(
    .MAX_TILES (MOSAIC_TILES)
  ) u_adapter (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_ready      (frm_tready),
    .frame_beat_taken (frm_tvalid && frm_tready),
    .dsc_tvalid       (dsc_tvalid),
    .dsc_tready       (dsc_tready),
    .dsc_tdata        (dsc_tdata),
    .tli_tvalid       (tli_tvalid),
    .tli_tlast        (tli_tlast),
    .tli_tdata        (tli_tdata),
    .tli_tready       (tli_tready),
    .tlo_tvalid       (tlo_tvalid),
    .tlo_tlast        (tlo_tlast),
    .tlo_tdata        (tlo_tdata),
    .tlo_tready       (tlo_tready)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk takes the period that sign-off appends (+period_ns), split into
  // whole picoseconds so that the period is exact.
  real clk_period_ns;
  real rclk_offset_ns;

  initial begin
    int period_ps;
    int high_ps;
    clk_period_ns = 0.727;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    clk       = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // rclk starts at an offset that the seed moves, so the two clocks meet at
  // a different phase in each seeded run.
  initial begin
    int seed_value;
    seed_value     = 1;
    void'($value$plusargs("seed=%d", seed_value));
    rclk_offset_ns = 1.3 + 0.37 * (seed_value % 11);
    rclk           = 1'b0;
    #(rclk_offset_ns * 1ns);
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2.0 * 1ns);
      rclk = 1'b0;
      #(RCLK_PERIOD_NS / 2.0 * 1ns);
    end
  end

  longint cycle_count;

  initial begin
    cycle_count = 0;
  end

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // --------------------------------------------------------------------------
  // Run state and error reporting
  // --------------------------------------------------------------------------

  string       test_name;
  string       case_name;
  string       case_dir;
  int          seed;
  int unsigned errors;

  function automatic int unsigned total_errors();
    return errors + u_reg.errors + u_adapter.errors + u_source.errors;
  endfunction

  task automatic report(input string message);
    $display("[%0t] FAIL %s", $time, message);
    errors = errors + 1;
    if (total_errors() >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("NOTE R21 %0d first requests after rrst_n timed, least slack %0d rclk edges, reg_ack at most %0d edges after a request",
             u_reg.take_timed, u_reg.take_slack_min, u_reg.ack_edges_max);
    if (u_reg.take_timed == 0) begin
      $display("[%0t] FAIL R21 no request after a rise of rrst_n was timed", $time);
      errors = errors + 1;
    end
    $display("RUN  test=%s case=%s seed=%0d cycles=%0d errors=%0d",
             test_name, case_name, seed, cycle_count, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("efov_tb: %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Case description
  // --------------------------------------------------------------------------

  int          case_frames;
  int          case_beats;
  int          case_cols;
  int          case_rows;
  int          case_latency;
  int          case_back_to_back;
  int          case_idle;
  int          case_cycles;
  int          case_descriptors;
  int          case_tlo_beats;
  int          case_pause_beat;
  int          case_pause_cycles;
  longint      case_base;
  int          check_beats [$];
  int          pass_tiles [$];
  int          frame_searched [$];
  int          check_prev_valid [$];
  int          toggle_beats [$];

  logic [40:0] regs_init   [0:255];
  logic [40:0] expect_regs [0:MAX_REG_LINES-1];
  int          regs_init_count;
  int          expect_regs_count;

  function automatic longint parse_number(input string text);
    longint value;
    int     digit;
    value = 0;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      for (int index = 2; index < text.len(); index++) begin
        digit = text.getc(index);
        if (digit >= "0" && digit <= "9") begin
          value = value * 16 + (digit - "0");
        end else if (digit >= "a" && digit <= "f") begin
          value = value * 16 + (digit - "a" + 10);
        end else if (digit >= "A" && digit <= "F") begin
          value = value * 16 + (digit - "A" + 10);
        end
      end
    end else begin
      for (int index = 0; index < text.len(); index++) begin
        digit = text.getc(index);
        if (digit >= "0" && digit <= "9") begin
          value = value * 10 + (digit - "0");
        end
      end
    end
    return value;
  endfunction

  // case.txt is opened for reading only. Each line is split at blanks and
  // at the equals sign, given by character code because escaped string
  // literals are not read alike by every simulator.
  task automatic load_description(input string path);
    int    file;
    string line;
    string tokens [$];
    string token;
    int    character;

    file = $fopen(path, "r");
    if (file == 0) begin
      report({"cannot read ", path});
      finish_run();
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      tokens.delete();
      token = "";
      for (int index = 0; index < line.len(); index++) begin
        character = line.getc(index);
        if (character == 32 || character == 9 || character == 10 ||
            character == 13 || character == 61) begin
          if (token.len() > 0) begin
            tokens.push_back(token);
          end
          token = "";
        end else begin
          token = {token, $sformatf("%c", character)};
        end
      end
      if (token.len() > 0) begin
        tokens.push_back(token);
      end
      if (tokens.size() < 2 || tokens[0].getc(0) == "#") begin
        continue;
      end

      case (tokens[0])
        "frames":       case_frames       = int'(parse_number(tokens[1]));
        "beats":        case_beats        = int'(parse_number(tokens[1]));
        "cols":         case_cols         = int'(parse_number(tokens[1]));
        "rows":         case_rows         = int'(parse_number(tokens[1]));
        "base":         case_base         = parse_number(tokens[1]);
        "latency":      case_latency      = int'(parse_number(tokens[1]));
        "back_to_back": case_back_to_back = int'(parse_number(tokens[1]));
        "idle":         case_idle         = int'(parse_number(tokens[1]));
        "cycles":       case_cycles       = int'(parse_number(tokens[1]));
        "descriptors":  case_descriptors  = int'(parse_number(tokens[1]));
        "tlo_beats":    case_tlo_beats    = int'(parse_number(tokens[1]));
        "checks": begin
          for (int index = 1; index < tokens.size(); index++) begin
            check_beats.push_back(int'(parse_number(tokens[index])));
          end
        end
        "pause": begin
          if (tokens.size() != 3) begin
            report("case.txt: pause needs a beat count and a cycle count");
          end else begin
            case_pause_beat   = int'(parse_number(tokens[1]));
            case_pause_cycles = int'(parse_number(tokens[2]));
          end
        end
        "passes": begin
          for (int index = 1; index < tokens.size(); index++) begin
            pass_tiles.push_back(int'(parse_number(tokens[index])));
          end
        end
        "searched": begin
          for (int index = 1; index < tokens.size(); index++) begin
            frame_searched.push_back(int'(parse_number(tokens[index])));
          end
        end
        "prev_valid": begin
          for (int index = 1; index < tokens.size(); index++) begin
            check_prev_valid.push_back(int'(parse_number(tokens[index])));
          end
        end
        "toggles": begin
          for (int index = 1; index < tokens.size(); index++) begin
            toggle_beats.push_back(int'(parse_number(tokens[index])));
          end
        end
        default: ;
      endcase
    end
    $fclose(file);
  endtask

  task automatic load_case();
    case_frames       = -1;
    case_beats        = -1;
    case_cols         = -1;
    case_rows         = -1;
    case_latency      = -1;
    case_back_to_back = 0;
    case_idle         = 0;
    case_cycles       = -1;
    case_descriptors  = -1;
    case_tlo_beats    = -1;
    case_pause_beat   = -1;
    case_pause_cycles = 0;
    case_base         = 0;
    load_description({case_dir, "/case.txt"});

    for (int index = 0; index < 256; index++) begin
      regs_init[index] = {1'b1, 40'h0};
    end
    $readmemh({case_dir, "/regs_init.hex"}, regs_init);
    regs_init_count = 0;
    while (regs_init_count < 256 && regs_init[regs_init_count][40] == 1'b0) begin
      regs_init_count = regs_init_count + 1;
    end

    for (int index = 0; index < MAX_REG_LINES; index++) begin
      expect_regs[index] = {1'b1, 40'h0};
    end
    $readmemh({case_dir, "/expect_regs.hex"}, expect_regs);
    expect_regs_count = 0;
    while (expect_regs_count < MAX_REG_LINES && expect_regs[expect_regs_count][40] == 1'b0) begin
      expect_regs_count = expect_regs_count + 1;
    end

    u_source.load({case_dir, "/frames.hex"});
    u_source.pause_beat   = case_pause_beat;
    u_source.pause_cycles = case_pause_cycles;
    foreach (pass_tiles[index]) begin
      u_source.pass_has_tiles.push_back(pass_tiles[index] > 0);
    end
    u_adapter.load(case_dir);
    u_adapter.cols        = case_cols;
    u_adapter.rows        = case_rows;
    u_adapter.latency_min = case_latency;
    u_adapter.latency_max = case_latency;

    // a case that cannot be read completely fails here
    if (case_beats < 0 || case_cols < 0 || case_rows < 0 || case_latency < 0 ||
        case_cycles < 0 || case_descriptors < 0 || case_tlo_beats < 0) begin
      report("case.txt lacks a required key");
    end
    if (u_source.total != case_beats || u_source.total == 0) begin
      report($sformatf("frames.hex has %0d beats, case.txt says %0d", u_source.total, case_beats));
    end
    if (u_adapter.dsc_total != case_descriptors) begin
      report($sformatf("expect_dsc.hex has %0d lines, case.txt says %0d", u_adapter.dsc_total, case_descriptors));
    end
    if (u_adapter.tlo_total != case_tlo_beats) begin
      report($sformatf("expect_tlo.hex has %0d lines, case.txt says %0d", u_adapter.tlo_total, case_tlo_beats));
    end
    if (frame_searched.size() != case_frames) begin
      report($sformatf("case.txt lists %0d searched flags for %0d frames", frame_searched.size(), case_frames));
    end
    if (check_prev_valid.size() != check_beats.size()) begin
      report($sformatf("case.txt lists %0d PREV_VALID values for %0d check points",
                       check_prev_valid.size(), check_beats.size()));
    end
    if (expect_regs_count != CHECK_READS * check_beats.size() || check_beats.size() == 0) begin
      report($sformatf("expect_regs.hex has %0d lines for %0d check points", expect_regs_count, check_beats.size()));
    end
    if (regs_init_count == 0) begin
      report("regs_init.hex is empty");
    end
    if (case_cols * case_rows > MOSAIC_TILES) begin
      report($sformatf("mosaic of %0d x %0d tiles exceeds the memory model", case_cols, case_rows));
    end
    if (total_errors() > 0) begin
      finish_run();
    end
  endtask

  function automatic logic [31:0] configured(input logic [7:0] addr);
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < regs_init_count; index++) begin
      if (regs_init[index][39:32] == addr) begin
        value = regs_init[index][31:0];
      end
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Stream handshake outputs must be low in every cycle in which rst is
  // high. rst_n moves between clk edges (checked below), so the synchronizer
  // takes each change at the next edge and rst follows two edges later, at
  // the third. The outputs are read as they were before the edge, which puts
  // the cycles with rst high at the fourth edge after the fall of rst_n up to
  // the third edge after its rise.
  int unsigned reset_low_edges;
  int unsigned reset_high_edges;
  int unsigned reset_span;

  initial begin
    reset_low_edges  = 0;
    reset_high_edges = 0;
    reset_span       = 0;
  end

  always @(posedge clk) begin
    logic in_reset;
    if (!rst_n) begin
      reset_low_edges  = reset_low_edges + 1;
      reset_high_edges = 0;
      reset_span       = reset_low_edges;
    end else begin
      reset_low_edges  = 0;
      reset_high_edges = reset_high_edges + 1;
    end
    in_reset = (!rst_n && reset_low_edges >= 4) ||
               (rst_n && reset_high_edges <= 3 && reset_span + reset_high_edges >= 4);

    if (armed && in_reset && {frm_tready, tli_tready, dsc_tvalid, tlo_tvalid} !== 4'b0000) begin
      report($sformatf("stream handshake high in reset: frm_tready %b tli_tready %b dsc_tvalid %b tlo_tvalid %b",
                       frm_tready, tli_tready, dsc_tvalid, tlo_tvalid));
    end
    if (armed && rst_n && reset_high_edges > 3 &&
        ^{frm_tready, tli_tready, dsc_tvalid, tlo_tvalid} === 1'bx) begin
      report("stream handshake output unknown after reset");
    end
  end

  // The edge counts above assume that rst_n moves between clk edges. A
  // change within 1 ps of a rising clk edge races the synchronizer and is
  // reported instead. rst_n is sampled on both sides of the edge, because a
  // process waiting on @(rst_n) was not woken by a change made in the time
  // step of the edge.
  logic rst_n_before_edge;

  always @(posedge clk) begin
    logic    at_edge;
    realtime edge_time;
    at_edge   = rst_n;
    edge_time = $realtime;
    if (armed && at_edge !== rst_n_before_edge) begin
      report($sformatf("rst_n changed at or just before the clk edge at %0.3f ns", edge_time));
    end

    #1ps;
    if (armed && rst_n !== at_edge) begin
      report($sformatf("rst_n changed at or just after the clk edge at %0.3f ns", edge_time));
    end

    #((clk_period_ns - 0.002) * 1ns);
    rst_n_before_edge = rst_n;
  end

  // --------------------------------------------------------------------------
  // Register access with retry
  // --------------------------------------------------------------------------

  // A transfer cut by rrst_n is repeated. Every access made this way is
  // idempotent (reads, W1C of all flags, configuration writes).
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        completed;
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_reg.access(1'b1, addr, wdata, rdata, completed);
      if (completed) begin
        return;
      end
    end
    report($sformatf("write 0x%02h never completed", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    logic completed;
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_reg.access(1'b0, addr, 32'h0, rdata, completed);
      if (completed) begin
        return;
      end
    end
    report($sformatf("read 0x%02h never completed", addr));
  endtask

  task automatic reg_expect(input logic [7:0]  addr,
                            input logic [31:0] mask,
                            input logic [31:0] expected,
                            input string       what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      report($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, addr, rdata, expected, mask));
    end
  endtask

  logic ctrl_value;

  task automatic configure();
    for (int index = 0; index < regs_init_count; index++) begin
      reg_write(regs_init[index][39:32], regs_init[index][31:0]);
    end
    reg_write(CTRL, 32'h1);
    ctrl_value = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The very first reset takes both resets low from time zero. At minimum
  // length both are released just after the fifth rclk edge, over 20 ns and
  // eight clk cycles after time zero.
  task automatic power_up_reset(input logic minimum);
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    repeat (minimum ? RESET_RCLK_MIN + 1 : RESET_RCLK_MIN + 4) @(posedge rclk);
    #(RCLK_SKEW_NS * 1ns);
    rrst_n = 1'b1;
    rst_n  = 1'b1;
    repeat (12) @(posedge clk);
    armed = 1'b1;
  endtask

  // rst_n is released 0.2 ns before an rclk edge, so the access that follows
  // is raised in the first rclk cycle after the reset ends.
  task automatic compute_reset(input int clk_cycles);
    int  rclk_periods;
    real lead_ns;
    u_source.limit = 0;
    rclk_periods   = int'($ceil((clk_cycles * clk_period_ns + 0.2) / RCLK_PERIOD_NS));
    lead_ns        = rclk_periods * RCLK_PERIOD_NS - clk_cycles * clk_period_ns - 0.2;
    @(posedge rclk);
    #(lead_ns * 1ns);
    rst_n = 1'b0;
    #(clk_cycles * clk_period_ns * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int rclk_cycles);
    @(posedge rclk);
    #(RCLK_SKEW_NS * 1ns);
    rrst_n = 1'b0;
    repeat (rclk_cycles) @(posedge rclk);
    #(RCLK_SKEW_NS * 1ns);
    rrst_n = 1'b1;
  endtask

  task automatic both_reset();
    u_source.limit = 0;
    @(posedge rclk);
    #(RCLK_SKEW_NS * 1ns);
    rrst_n = 1'b0;
    rst_n  = 1'b0;
    repeat (RESET_RCLK_MIN) @(posedge rclk);
    #(RCLK_SKEW_NS * 1ns);
    rrst_n = 1'b1;
    rst_n  = 1'b1;
  endtask

  // After a compute reset: the access raised at once must be performed after
  // the reset, and the block must be back at its reset values.
  task automatic check_after_compute_reset(input string what);
    logic [31:0] rdata;
    logic        completed;
    u_reg.access(1'b1, MIN_COEF, 32'h0000_5A5A, rdata, completed);
    if (!completed) begin
      report({what, ": first write after the reset was not acknowledged"});
    end
    reg_expect(MIN_COEF, 32'h0000_FFFF, 32'h0000_5A5A, {what, ": write in the first cycle after the reset"});
    reg_expect(CTRL, 32'hFFFF_FFFF, 32'h0, {what, ": CTRL after reset"});
    reg_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": IRQ_STATUS after reset"});
    reg_expect(FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": FRAME_COUNT after reset"});
    reg_expect(STATUS, 32'h0000_003F, 32'h0, {what, ": STATUS after reset"});
    reg_write(MIN_COEF, 32'h0);
  endtask

  task automatic check_after_register_reset(input string what);
    logic [31:0] rdata;
    logic        completed;
    u_reg.access(1'b0, IRQ_ENABLE, 32'h0, rdata, completed);
    if (!completed) begin
      report({what, ": first read after rrst_n was not acknowledged"});
    end else if (rdata !== configured(IRQ_ENABLE)) begin
      report($sformatf("%s: IRQ_ENABLE reads 0x%08h after rrst_n, expected 0x%08h",
                       what, rdata, configured(IRQ_ENABLE)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset events during a case
  // --------------------------------------------------------------------------

  typedef enum int {EVENT_COMPUTE, EVENT_REGISTER, EVENT_BOTH} event_kind_t;
  typedef enum int {TRIGGER_BEATS, TRIGGER_PASS, TRIGGER_CYCLES} event_trigger_t;

  logic           event_armed;
  event_kind_t    event_kind;
  event_trigger_t event_trigger;
  longint         event_value;
  int             event_delay;
  longint         event_due_cycle;
  longint         play_start_cycle;

  initial begin
    event_armed     = 1'b0;
    event_due_cycle = -1;
  end

  task automatic arm_event(input event_kind_t kind, input event_trigger_t trigger,
                           input longint value, input int delay);
    event_armed     = 1'b1;
    event_kind      = kind;
    event_trigger   = trigger;
    event_value     = value;
    event_delay     = delay;
    event_due_cycle = -1;
  endtask

  // Called once per rclk cycle while the bench waits. Returns aborted = 1
  // when the event reset the compute side, so the case must start again.
  // The reset itself runs in its own process below.
  logic event_go;
  logic event_aborted;

  initial begin
    event_go      = 1'b0;
    event_aborted = 1'b0;
  end

  task automatic poll_event(output logic aborted);
    logic condition;
    aborted = 1'b0;
    if (!event_armed) begin
      return;
    end
    case (event_trigger)
      TRIGGER_BEATS:  condition = u_source.accepted >= event_value;
      TRIGGER_PASS:   condition = u_adapter.pass_active && u_adapter.dsc_count >= event_value;
      default:        condition = cycle_count - play_start_cycle >= event_value;
    endcase
    if (condition && event_due_cycle < 0) begin
      event_due_cycle = cycle_count + event_delay;
    end
    if (event_due_cycle < 0 || cycle_count < event_due_cycle) begin
      return;
    end
    event_armed = 1'b0;
    event_go    = 1'b1;
    wait (!event_go);
    aborted = event_aborted;
  endtask

  initial begin
    forever begin
      wait (event_go);
      event_aborted = 1'b0;
      case (event_kind)
        EVENT_COMPUTE: begin
          $display("[%0t] NOTE rst_n for %0d clk cycles, %0d beats accepted, %0d descriptors",
                   $time, RESET_CLK_MIN, u_source.accepted, u_adapter.dsc_count);
          compute_reset(RESET_CLK_MIN);
          check_after_compute_reset("rst_n in traffic");
          event_aborted = 1'b1;
        end
        EVENT_REGISTER: begin
          $display("[%0t] NOTE rrst_n for %0d rclk cycles, %0d beats accepted, %0d descriptors",
                   $time, RESET_RCLK_MIN, u_source.accepted, u_adapter.dsc_count);
          register_reset(RESET_RCLK_MIN);
          check_after_register_reset("rrst_n in traffic");
        end
        default: begin
          $display("[%0t] NOTE rst_n and rrst_n together, %0d beats accepted, %0d descriptors",
                   $time, u_source.accepted, u_adapter.dsc_count);
          both_reset();
          check_after_compute_reset("both resets in traffic");
          event_aborted = 1'b1;
        end
      endcase
      event_go = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic wait_irq(input logic level, input int limit_rclk,
                          output logic reached, output logic aborted);
    reached = 1'b0;
    aborted = 1'b0;
    for (int count = 0; count < limit_rclk; count++) begin
      @(posedge rclk);
      poll_event(aborted);
      if (aborted) begin
        return;
      end
      if (irq_frame_done === level) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  function automatic int case_limit_rclk();
    return int'((case_cycles * 4.0 + 200000.0) * clk_period_ns / RCLK_PERIOD_NS);
  endfunction

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  int          search_cycles_max;
  int          warp_latency_max;
  logic [31:0] last_search_cycles;
  logic [31:0] last_pass_cycles;
  logic [31:0] last_warp_latency;
  int          pass_index;
  int          frames_done;
  realtime     idle_start_time;
  realtime     idle_end_time;

  // --------------------------------------------------------------------------
  // Search time
  // --------------------------------------------------------------------------

  // SEARCH_CYCLES is judged against the handshakes of beat 1999, after which
  // the search may start, and of the last beat. The search takes
  // SEARCH_LIMIT cycles of lane work, so it cannot end earlier than that
  // after beat 1999. When the beats from 1999 on came without a gap it must
  // end within SEARCH_LIMIT cycles of the last beat, and after a source pause
  // longer than a whole search it ended first and reads 0. A bench built for
  // another lane count than the design's fails one of the first two bounds.
  task automatic check_search_cycles(input int index, input logic [31:0] value);
    longint tail;
    longint earliest;
    if (frames_done >= frame_searched.size() || frame_searched[frames_done] == 0) begin
      if (value != 0) begin
        report($sformatf("check point %0d: SEARCH_CYCLES %0d after a first frame", index, value));
      end
      return;
    end
    if (frames_done >= u_source.tail_cycles.size()) begin
      report($sformatf("check point %0d: frame %0d was not seen complete at the port", index, frames_done));
      return;
    end
    tail     = u_source.tail_cycles[frames_done];
    earliest = longint'(SEARCH_LIMIT) - tail;
    if (longint'(value) < earliest) begin
      report($sformatf("check point %0d: SEARCH_CYCLES %0d, the search cannot end before %0d (last beat %0d cycles after beat 1999)",
                       index, value, earliest, tail));
    end
    if (tail == longint'(2047 - u_source.SEARCH_BEAT) && value > SEARCH_LIMIT) begin
      report($sformatf("check point %0d: SEARCH_CYCLES %0d exceeds %0d without a source stall",
                       index, value, SEARCH_LIMIT));
    end
    if (tail >= longint'(SEARCH_LIMIT + SEARCH_SLACK) && value != 0) begin
      report($sformatf("check point %0d: SEARCH_CYCLES %0d after a source pause of %0d cycles, expected 0",
                       index, value, tail));
    end
  endtask

  // --------------------------------------------------------------------------
  // Check points
  // --------------------------------------------------------------------------

  task automatic check_point(input int index, output logic aborted);
    logic [31:0] rdata;
    logic [31:0] search_cycles;
    logic [31:0] pass_cycles;
    logic [31:0] warp_latency;
    logic        reached;
    logic        frame_done;
    int          port_cycles;

    wait_irq(1'b1, case_limit_rclk(), reached, aborted);
    if (aborted) begin
      return;
    end
    if (!reached) begin
      report($sformatf("check point %0d: irq_frame_done never rose (%0d beats accepted, %0d descriptors, %0d tlo beats)",
                       index, u_source.accepted, u_adapter.dsc_count, u_adapter.tlo_count));
      finish_run();
    end
    if (case_back_to_back == 0 && u_source.accepted != check_beats[index]) begin
      report($sformatf("check point %0d: interrupt after %0d accepted beats, expected after %0d",
                       index, u_source.accepted, check_beats[index]));
    end
    if (case_back_to_back != 0 && u_source.accepted < check_beats[index]) begin
      report($sformatf("check point %0d: interrupt after %0d accepted beats, before beat %0d",
                       index, u_source.accepted, check_beats[index]));
    end

    if (test_name == "reset_register" && index == 0) begin
      irq_through_register_reset(aborted);
    end

    // the seven reads of the model
    frame_done = 1'b0;
    for (int read = 0; read < CHECK_READS; read++) begin
      logic [39:0] entry;
      entry = expect_regs[CHECK_READS * index + read][39:0];
      reg_read(entry[39:32], rdata);
      if (rdata !== entry[31:0]) begin
        report($sformatf("check point %0d: register 0x%02h reads 0x%08h, expected 0x%08h",
                         index, entry[39:32], rdata, entry[31:0]));
      end
      if (entry[39:32] == IRQ_STATUS && (entry[31:0] & IRQ_FRAME_DONE) != 0) begin
        frame_done = 1'b1;
      end
    end

    // PREV_VALID after the event, cleared by ENABLE rising in the frame
    reg_read(STATUS, rdata);
    if (rdata[5] !== check_prev_valid[index][0]) begin
      report($sformatf("R18 check point %0d: STATUS 0x%08h, PREV_VALID expected %0d",
                       index, rdata, check_prev_valid[index]));
    end

    // pass measured at the ports against the block's own counters
    if (frame_done) begin
      reg_read(SEARCH_CYCLES, search_cycles);
      reg_read(PASS_CYCLES, pass_cycles);
      reg_read(WARP_LATENCY, warp_latency);
      check_search_cycles(index, search_cycles);
      last_search_cycles = search_cycles;
      last_pass_cycles   = pass_cycles;
      last_warp_latency  = warp_latency;
      if (frames_done > 0 && int'(search_cycles) > search_cycles_max) begin
        search_cycles_max = int'(search_cycles);
      end
      if (int'(warp_latency[4:0]) > warp_latency_max) begin
        warp_latency_max = int'(warp_latency[4:0]);
      end
      if (pass_index < pass_tiles.size() && pass_tiles[pass_index] == 0) begin
        if (pass_cycles != 0) begin
          report($sformatf("check point %0d: PASS_CYCLES %0d after a pass without tiles", index, pass_cycles));
        end
      end else begin
        port_cycles = u_adapter.pass_cycles_last;
        if (int'(pass_cycles) > port_cycles + PASS_TOLERANCE || int'(pass_cycles) + PASS_TOLERANCE < port_cycles) begin
          report($sformatf("check point %0d: PASS_CYCLES %0d, pass measured at the ports %0d cycles",
                           index, pass_cycles, port_cycles));
        end
      end
      $display("[%0t] NOTE check point %0d: frame done, search %0d, pass %0d (ports %0d), warp latency %0d",
               $time, index, search_cycles, pass_cycles, u_adapter.pass_cycles_last, warp_latency[4:0]);
      pass_index  = pass_index + 1;
      frames_done = frames_done + 1;
    end else begin
      $display("[%0t] NOTE check point %0d: frame error", $time, index);
    end

    reg_write(IRQ_STATUS, IRQ_ALL);
    wait_irq(1'b0, IRQ_FALL_RCLK, reached, aborted);
    if (!aborted && !reached) begin
      report($sformatf("check point %0d: irq_frame_done stayed high after IRQ_STATUS was cleared", index));
    end
  endtask

  // --------------------------------------------------------------------------
  // Whole case
  // --------------------------------------------------------------------------

  task automatic play_case(output logic aborted);
    int count;

    aborted           = 1'b0;
    play_start_cycle  = cycle_count;
    pass_index        = 0;
    frames_done       = 0;
    search_cycles_max = 0;
    warp_latency_max  = 0;

    for (int index = 0; index < check_beats.size(); index++) begin
      u_source.limit = case_back_to_back != 0 ? case_beats : check_beats[index];
      test_hook(index);
      check_point(index, aborted);
      if (aborted) begin
        return;
      end
    end

    // beats after the last check point, then the streams drain
    u_source.limit = case_beats;
    count = 0;
    while (u_source.accepted < case_beats || !u_adapter.done()) begin
      @(posedge rclk);
      poll_event(aborted);
      if (aborted) begin
        return;
      end
      count = count + 1;
      if (count > case_limit_rclk()) begin
        report($sformatf("case did not drain: %0d of %0d beats, %0d of %0d descriptors, %0d of %0d tlo beats",
                         u_source.accepted, case_beats, u_adapter.dsc_count, u_adapter.dsc_total,
                         u_adapter.tlo_count, u_adapter.tlo_total));
        finish_run();
      end
    end

    if (frames_done != case_frames) begin
      report($sformatf("%0d frames completed, the case has %0d", frames_done, case_frames));
    end

    final_hook();

    // idle with the clock running: no output and no interrupt
    repeat (20) @(posedge clk);
    idle_start_time = $realtime;
    for (int cycle = 0; cycle < (case_idle > 200 ? case_idle : 200); cycle++) begin
      @(posedge clk);
      if (dsc_tvalid !== 1'b0 || tlo_tvalid !== 1'b0 || irq_frame_done !== 1'b0) begin
        report($sformatf("activity while idle: dsc_tvalid %b tlo_tvalid %b irq_frame_done %b",
                         dsc_tvalid, tlo_tvalid, irq_frame_done));
        break;
      end
    end
    idle_end_time = $realtime;
  endtask

  // Reset events planned by the test, each played in its own run of the
  // case. A compute reset ends that run, and the block is configured again.
  // The last run has no event and must go through.
  event_kind_t    plan_kind    [$];
  event_trigger_t plan_trigger [$];
  longint         plan_value   [$];
  int             plan_delay   [$];

  task automatic plan_event(input event_kind_t kind, input event_trigger_t trigger,
                            input longint value, input int delay);
    plan_kind.push_back(kind);
    plan_trigger.push_back(trigger);
    plan_value.push_back(value);
    plan_delay.push_back(delay);
  endtask

  task automatic play_plan();
    logic aborted;
    int   steps;
    steps = plan_kind.size();
    for (int step = 0; step <= steps; step++) begin
      if (step < steps) begin
        arm_event(plan_kind[step], plan_trigger[step], plan_value[step], plan_delay[step]);
      end
      configure();
      play_case(aborted);
      if (step == steps) begin
        if (aborted) begin
          report("the last run of the case was cut by a reset");
        end
      end else if (event_armed) begin
        report($sformatf("reset event %0d was never reached", step));
        event_armed = 1'b0;
      end else if (!aborted) begin
        compute_reset(RESET_CLK_MIN);
        check_after_compute_reset("after a register reset event");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test hooks
  // --------------------------------------------------------------------------

  task automatic test_hook(input int index);
    if (test_name == "regs") begin
      regs_in_operation(index);
    end else if (test_name == "reset_register") begin
      register_reset_in_operation(index);
    end else if (test_name == "enable_midframe") begin
      enable_in_frame(index);
    end else if (test_name == "id") begin
      id_in_operation(index);
    end
  endtask

  task automatic final_hook();
    if (test_name == "regs") begin
      regs_after_case();
    end else if (test_name == "id") begin
      id_check("after the case");
    end
  endtask

  function automatic logic check_is_frame_done(input int index);
    for (int read = 0; read < CHECK_READS; read++) begin
      logic [39:0] entry;
      entry = expect_regs[CHECK_READS * index + read][39:0];
      if (entry[39:32] == IRQ_STATUS) begin
        return (entry[31:0] & IRQ_FRAME_DONE) != 0;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] expected_read(input int index, input logic [7:0] addr);
    for (int read = 0; read < CHECK_READS; read++) begin
      logic [39:0] entry;
      entry = expect_regs[CHECK_READS * index + read][39:0];
      if (entry[39:32] == addr) begin
        return entry[31:0];
      end
    end
    return '0;
  endfunction

  task automatic wait_beats(input int beats, input string what);
    int count;
    count = 0;
    while (u_source.accepted < beats) begin
      @(posedge rclk);
      count = count + 1;
      if (count > case_limit_rclk()) begin
        report({what, ": beats were never accepted"});
        finish_run();
      end
    end
  endtask

  task automatic wait_pass(input string what);
    int count;
    count = 0;
    while (!u_adapter.pass_active) begin
      @(posedge rclk);
      count = count + 1;
      if (count > case_limit_rclk()) begin
        report({what, ": no pass started"});
        finish_run();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test regs
  // --------------------------------------------------------------------------

  // Every address, the decay table and the unmapped space included
  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    return addr == ID ? ID_VALUE : 32'h0;
  endfunction

  task automatic regs_sweep_reset(input string what);
    for (int index = 0; index < 256; index++) begin
      reg_expect(8'(index), 32'hFFFF_FFFF, reset_value(8'(index)), what);
    end
  endtask

  task automatic regs_reset_values();
    regs_sweep_reset("reset value");
  endtask

  // Distinct in both halves for every entry
  function automatic logic [31:0] decay_pattern(input int index);
    return {16'h8000 ^ 16'(index * 16'h0301), 16'h1357 + 16'(index * 16'h0F1D)};
  endfunction

  // Whole table against the values written
  task automatic decay_table_check(input logic [31:0] written [64], input string what);
    for (int index = 0; index < 64; index++) begin
      reg_expect(DECAY_FIRST + 8'(index), 32'hFFFF_FFFF, written[index], what);
    end
  endtask

  task automatic write_expect(input logic [7:0]  addr,
                              input logic [31:0] wdata,
                              input logic [31:0] mask,
                              input logic [31:0] expected,
                              input string       what);
    reg_write(addr, wdata);
    reg_expect(addr, mask, expected, what);
  endtask

  // Writes while disabled and idle: fields, clamping, read-only and
  // unmapped addresses. The block is reset afterwards.
  task automatic regs_while_disabled();
    logic [31:0] table_value [64];
    write_expect(MOSAIC_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_F800, "MOSAIC_BASE_LO low bits");
    write_expect(MOSAIC_BASE_HI, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_00FF, "MOSAIC_BASE_HI field");
    write_expect(MOSAIC_SIZE, 32'hFFFF_FFFF, 32'h00FF_00FF, 32'h00FF_00FF, "MOSAIC_SIZE fields");
    write_expect(MOSAIC_SIZE, 32'h0034_0012, 32'h00FF_00FF, 32'h0034_0012, "MOSAIC_SIZE fields");
    write_expect(MIN_COEF, 32'hFFFF_8001, 32'h0000_FFFF, 32'h0000_8001, "MIN_COEF field");
    write_expect(POSE_X, 32'h89AB_CDEF, 32'hFFFF_FFFF, 32'h89AB_CDEF, "POSE_X");
    write_expect(POSE_Y, 32'h7654_3210, 32'hFFFF_FFFF, 32'h7654_3210, "POSE_Y");
    write_expect(POSE_THETA, 32'h0001_0000, 32'hFFFF_FFFF, 32'h0000_8000, "POSE_THETA clamped high");
    write_expect(POSE_THETA, 32'hFFFF_0000, 32'hFFFF_FFFF, 32'hFFFF_8000, "POSE_THETA clamped low");
    write_expect(POSE_THETA, 32'h8000_0000, 32'hFFFF_FFFF, 32'hFFFF_8000, "POSE_THETA most negative");
    write_expect(POSE_THETA, 32'h0000_8001, 32'hFFFF_FFFF, 32'h0000_8000, "POSE_THETA just above");
    write_expect(POSE_THETA, 32'hFFFF_7FFF, 32'hFFFF_FFFF, 32'hFFFF_8000, "POSE_THETA just below");
    write_expect(POSE_THETA, 32'h0000_8000, 32'hFFFF_FFFF, 32'h0000_8000, "POSE_THETA at the limit");
    write_expect(POSE_THETA, 32'hFFFF_A001, 32'hFFFF_FFFF, 32'hFFFF_A001, "POSE_THETA inside");
    write_expect(8'h40, 32'h1234_5678, 32'hFFFF_FFFF, 32'h1234_5678, "DECAY[0]");
    write_expect(8'h6A, 32'hFEDC_0001, 32'hFFFF_FFFF, 32'hFEDC_0001, "DECAY[42]");
    write_expect(8'h7F, 32'h8000_FFFF, 32'hFFFF_FFFF, 32'h8000_FFFF, "DECAY[63]");
    table_value = '{default: 32'h0};
    table_value[0]  = 32'h1234_5678;
    table_value[42] = 32'hFEDC_0001;
    table_value[63] = 32'h8000_FFFF;
    decay_table_check(table_value, "DECAY after three writes");
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_001F, 32'h0000_001F, "IRQ_ENABLE field");
    write_expect(IRQ_ENABLE, 32'h0000_0000, 32'h0000_001F, 32'h0000_0000, "IRQ_ENABLE cleared");
    reg_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no flag from writes while disabled");

    // unmapped: ignored without a flag
    write_expect(8'h12, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "unmapped 0x12 after a write");
    write_expect(8'h3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "unmapped 0x3F after a write");
    write_expect(8'h80, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "unmapped 0x80 after a write");
    write_expect(8'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFF after a write");
    reg_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no flag from unmapped writes");
    decay_table_check(table_value, "DECAY after unmapped writes");

    // read-only: values stay, a flag is not judged
    write_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_003F, 32'h0, "STATUS is read-only");
    write_expect(FIT_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "FIT_COUNT is read-only");
    write_expect(ELEV_SUM, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "ELEV_SUM is read-only");
    write_expect(SEARCH_CYCLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "SEARCH_CYCLES is read-only");
    write_expect(PASS_CYCLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "PASS_CYCLES is read-only");
    write_expect(WARP_LATENCY, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "WARP_LATENCY is read-only");
    write_expect(FRAME_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT is read-only");
    write_expect(ID, 32'h0000_0000, 32'hFFFF_FFFF, ID_VALUE, "ID is read-only");
    reg_write(IRQ_STATUS, IRQ_ALL);

    // every entry in turn, then the whole table
    for (int index = 0; index < 64; index++) begin
      table_value[index] = decay_pattern(index);
      reg_write(DECAY_FIRST + 8'(index), table_value[index]);
    end
    decay_table_check(table_value, "DECAY after writing every entry");

    // a reset returns every register to zero
    compute_reset(2 * RESET_CLK_MIN);
    check_after_compute_reset("regs");
    regs_sweep_reset("after reset");
  endtask

  // An RW* write while enabled or busy leaves the register and sets
  // WRITE_IGNORED, which is cleared again before the next check point.
  task automatic ignored_write(input logic [7:0] addr, input string what);
    logic [31:0] previous;
    reg_read(addr, previous);
    reg_write(addr, ~previous);
    reg_expect(addr, 32'hFFFF_FFFF, previous, {what, ": ignored write changed the register"});
    reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, IRQ_WRITE_IGNORED, {what, ": WRITE_IGNORED not set"});
  endtask

  task automatic regs_in_operation(input int index);
    logic reached;
    logic aborted;
    logic last_frame;

    if (index == 0) begin
      wait_beats(64, "regs");
      reg_expect(STATUS, STATUS_BUSY | STATUS_RECEIVING, STATUS_BUSY | STATUS_RECEIVING, "STATUS while receiving");
      ignored_write(MIN_COEF, "MIN_COEF while receiving");
      write_expect(IRQ_STATUS, 32'h0, IRQ_WRITE_IGNORED, IRQ_WRITE_IGNORED, "IRQ_STATUS write of zero");
      write_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, IRQ_WRITE_IGNORED, 32'h0, "IRQ_STATUS W1C");
      ignored_write(8'h47, "DECAY[7] while receiving");
      ignored_write(MOSAIC_SIZE, "MOSAIC_SIZE while receiving");
      reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
      if (check_is_frame_done(0) && pass_tiles.size() > 0 && pass_tiles[0] > 0) begin
        wait_pass("regs");
        reg_expect(STATUS, STATUS_BUSY | STATUS_RECEIVING | STATUS_PASS_ACTIVE,
                   STATUS_BUSY | STATUS_PASS_ACTIVE, "STATUS during a pass");
        ignored_write(POSE_THETA, "POSE_THETA during a pass");
        reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
      end
      return;
    end

    if (!check_is_frame_done(index) || frames_done == 0) begin
      return;
    end

    // frame with a search: its last beat is in, the search is running
    wait_beats(check_beats[index], "regs");
    reg_expect(STATUS, STATUS_BUSY | STATUS_SEARCHING | STATUS_PREV_VALID,
               STATUS_BUSY | STATUS_SEARCHING | STATUS_PREV_VALID, "STATUS while searching");

    // WRITE_IGNORED raises the interrupt once it is enabled
    reg_write(IRQ_ENABLE, configured(IRQ_ENABLE) | IRQ_WRITE_IGNORED);
    ignored_write(POSE_Y, "POSE_Y while searching");
    wait_irq(1'b1, IRQ_FALL_RCLK, reached, aborted);
    if (!reached) begin
      report("WRITE_IGNORED with its enable set did not raise irq_frame_done");
    end
    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
    wait_irq(1'b0, IRQ_FALL_RCLK, reached, aborted);
    if (!reached) begin
      report("irq_frame_done stayed high after WRITE_IGNORED was cleared");
    end
    reg_write(IRQ_ENABLE, configured(IRQ_ENABLE));

    // disabled while busy: the frame completes and RW* writes stay ignored
    last_frame = index == check_beats.size() - 1 && check_beats[index] == case_beats;
    if (last_frame) begin
      reg_write(CTRL, 32'h0);
      ctrl_value = 1'b0;
      reg_expect(STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS busy after ENABLE cleared");
      ignored_write(POSE_X, "POSE_X while disabled and busy");
      reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
    end
  endtask

  // Value of every address once the case has drained
  function automatic logic [31:0] expected_after_case(input logic [7:0] addr, input int last);
    case (addr)
      CTRL:           return {31'd0, ctrl_value};
      STATUS:         return frames_done > 0 ? STATUS_PREV_VALID : 32'h0;
      IRQ_STATUS:     return 32'h0;
      POSE_X, POSE_Y, POSE_THETA, FIT_COUNT, ELEV_SUM, FRAME_COUNT:
                      return expected_read(last, addr);
      SEARCH_CYCLES:  return last_search_cycles;
      PASS_CYCLES:    return last_pass_cycles;
      WARP_LATENCY:   return last_warp_latency;
      ID:             return ID_VALUE;
      default:        return configured(addr);
    endcase
  endfunction

  task automatic regs_after_case();
    int last;
    last = check_beats.size() - 1;
    for (int index = 0; index < 256; index++) begin
      reg_expect(8'(index), 32'hFFFF_FFFF, expected_after_case(8'(index), last), "after the case");
    end
    reg_expect(STATUS, 32'h0000_003F, frames_done > 0 ? STATUS_PREV_VALID : 32'h0, "STATUS after the case");
    reg_expect(FRAME_COUNT, 32'hFFFF_FFFF, expected_read(last, FRAME_COUNT), "FRAME_COUNT after the case");
    reg_write(CTRL, 32'h0);
    reg_expect(STATUS, STATUS_BUSY, 32'h0, "STATUS idle after the case");
    write_expect(POSE_X, 32'h0123_4567, 32'hFFFF_FFFF, 32'h0123_4567, "POSE_X written while disabled");
    write_expect(POSE_Y, 32'hFEDC_BA98, 32'hFFFF_FFFF, 32'hFEDC_BA98, "POSE_Y written while disabled");
    write_expect(POSE_THETA, 32'h0002_0000, 32'hFFFF_FFFF, 32'h0000_8000, "POSE_THETA written while disabled");
    reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, 32'h0, "no WRITE_IGNORED while disabled and idle");
    reg_write(CTRL, 32'h1);
    reg_expect(STATUS, STATUS_PREV_VALID, 32'h0, "PREV_VALID after ENABLE 0 to 1");
    reg_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
    reg_write(CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Test enable_midframe
  // --------------------------------------------------------------------------

  // ENABLE goes 0 and back to 1 at each beat of the case's toggle list, and
  // both writes must land while that frame is still being received. Once
  // a frame's last beat is in, its search must be running exactly when the
  // model searched it. A search takes at least 8,192 cycles, and the read
  // comes within about 100.
  task automatic enable_in_frame(input int index);
    int    first_beat;
    int    searched;
    string kind;
    first_beat = index == 0 ? 0 : check_beats[index - 1];

    foreach (toggle_beats[toggle]) begin
      if (toggle_beats[toggle] > first_beat && toggle_beats[toggle] < check_beats[index]) begin
        wait_beats(toggle_beats[toggle], "enable_midframe");
        reg_write(CTRL, 32'h0);
        reg_write(CTRL, 32'h1);
        reg_expect(STATUS, STATUS_BUSY | STATUS_RECEIVING | STATUS_PREV_VALID, STATUS_BUSY | STATUS_RECEIVING,
                   $sformatf("R18 ENABLE set from 0 to 1 after beat %0d", toggle_beats[toggle]));
      end
    end

    if (!check_is_frame_done(index)) begin
      return;
    end
    searched = frames_done < frame_searched.size() ? frame_searched[frames_done] : 1;
    if (searched != 0) begin
      kind = "searched";
    end else begin
      kind = "a first frame";
    end
    wait_beats(check_beats[index], "enable_midframe");
    reg_expect(STATUS, STATUS_SEARCHING, searched != 0 ? STATUS_SEARCHING : 32'h0,
               $sformatf("R18 frame %0d after its last beat, %s", frames_done, kind));
  endtask

  // --------------------------------------------------------------------------
  // Test id
  // --------------------------------------------------------------------------

  task automatic id_expect(input string what);
    logic [31:0] rdata;
    reg_read(ID, rdata);
    if (rdata !== ID_VALUE) begin
      report($sformatf("ID %s: register 0x%02h reads 0x%08h, expected 0x%08h (revision 0x%02h)",
                       what, ID, rdata, ID_VALUE, REVISION));
    end
  endtask

  // A flag left over from a failed check is cleared, so that each check
  // judges its own writes.
  task automatic id_check(input string what);
    logic [31:0] flags;
    id_expect(what);
    reg_write(ID, 32'hFFFF_FFFF);
    id_expect({what, ", write of all ones"});
    reg_write(ID, 32'h0000_0000);
    id_expect({what, ", write of all zeros"});
    reg_read(IRQ_STATUS, flags);
    if ((flags & IRQ_WRITE_IGNORED) != 0) begin
      report($sformatf("ID %s: writes to ID set WRITE_IGNORED, IRQ_STATUS 0x%08h", what, flags));
      reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
    end
  endtask

  // The block is enabled with a frame in flight, where a write to an RW*
  // register would be ignored with the flag.
  task automatic id_in_operation(input int index);
    if (index == 0) begin
      wait_beats(64, "id");
      reg_expect(STATUS, STATUS_BUSY | STATUS_RECEIVING, STATUS_BUSY | STATUS_RECEIVING, "STATUS while receiving");
      id_check("while receiving");
    end else if (index == 1) begin
      id_check("after a frame");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test reset_register
  // --------------------------------------------------------------------------

  task automatic irq_through_register_reset(output logic aborted);
    logic reached;
    register_reset(RESET_RCLK_MIN);
    wait_irq(1'b1, IRQ_FALL_RCLK, reached, aborted);
    if (!reached) begin
      report("irq_frame_done did not return after rrst_n with the flag still set");
    end
  endtask

  // rrst_n is asserted a given number of rclk cycles after the request
  // rises. A transfer that was acknowledged must have taken effect.
  task automatic write_under_register_reset(input int delay, input logic [31:0] value,
                                            output logic completed);
    logic [31:0] rdata;
    fork
      u_reg.access(1'b1, IRQ_ENABLE, value, rdata, completed);
      begin
        @(posedge reg_req);
        repeat (delay) @(posedge rclk);
        #(RCLK_SKEW_NS * 1ns);
        rrst_n = 1'b0;
        repeat (RESET_RCLK_MIN) @(posedge rclk);
        #(RCLK_SKEW_NS * 1ns);
        rrst_n = 1'b1;
      end
    join
  endtask

  task automatic register_reset_in_operation(input int index);
    logic [31:0] rdata;
    logic [31:0] current;
    logic [31:0] written;
    logic        completed;
    logic        write_completed;

    if (index == 0) begin
      wait_beats(256, "reset_register");

      // a read in flight is dropped and the port returns to idle
      fork
        u_reg.access(1'b0, POSE_X, 32'h0, rdata, completed);
        begin
          @(posedge reg_req);
          repeat (2) @(posedge rclk);
          #(RCLK_SKEW_NS * 1ns);
          rrst_n = 1'b0;
          repeat (RESET_RCLK_MIN) @(posedge rclk);
          #(RCLK_SKEW_NS * 1ns);
          rrst_n = 1'b1;
        end
      join
      check_after_register_reset("read cut by rrst_n");

      // rrst_n in each rclk cycle of a write transfer
      current = configured(IRQ_ENABLE);
      for (int delay = 0; delay <= 12; delay++) begin
        written = current ^ IRQ_WRITE_IGNORED;
        write_under_register_reset(delay, written, write_completed);
        u_reg.access(1'b0, IRQ_ENABLE, 32'h0, rdata, completed);
        if (!completed) begin
          report("read after rrst_n not acknowledged");
        end
        if (rdata !== written && (write_completed || rdata !== current)) begin
          report($sformatf("rrst_n %0d cycles into a write: IRQ_ENABLE 0x%08h, written 0x%08h, before 0x%08h",
                           delay, rdata, written, current));
        end
        current = rdata;
      end
      reg_write(IRQ_ENABLE, configured(IRQ_ENABLE));
      return;
    end

    if (check_is_frame_done(index) && pass_index < pass_tiles.size() && pass_tiles[pass_index] > 0) begin
      wait_pass("reset_register");
      register_reset(RESET_RCLK_MIN);
      u_reg.access(1'b0, FRAME_COUNT, 32'h0, rdata, completed);
      if (!completed || rdata !== expected_read(index - 1, FRAME_COUNT)) begin
        report($sformatf("FRAME_COUNT 0x%08h in the first cycle after rrst_n during a pass", rdata));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test reset_both
  // --------------------------------------------------------------------------

  // rst_n falls at a given clk cycle relative to the rising request and stays
  // low for the minimum length. The transfer must finish either before the
  // reset (write cleared, read with old data) or after it (write kept, read
  // of reset value), and once an offset gives the first outcome every later
  // offset must give it too.
  realtime sweep_release_time;

  task automatic compute_reset_at(input int offset);
    #((RCLK_PERIOD_NS + offset * clk_period_ns) * 1ns);
    @(posedge clk);
    #(CLK_SKEW_NS * 1ns);
    rst_n = 1'b0;
    repeat (RESET_CLK_MIN) @(posedge clk);
    #(CLK_SKEW_NS * 1ns);
    rst_n              = 1'b1;
    sweep_release_time = $realtime;
  endtask

  task automatic transfer_sweep(input logic write, output int switch_offset);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] outcome;
    logic        completed;
    logic        before_seen;
    logic        after_seen;
    int          first_offset;
    int          last_offset;
    realtime     acknowledge_time;

    first_offset = -6;
    last_offset  = int'(12.0 * RCLK_PERIOD_NS / clk_period_ns);
    before_seen   = 1'b0;
    after_seen    = 1'b0;
    switch_offset = last_offset + 1;

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      value = 32'h0000_1000 + 32'(offset - first_offset);
      if (!write) begin
        reg_write(MIN_COEF, value);
      end

      @(posedge rclk);
      fork
        begin
          u_reg.access(write, MIN_COEF, value, rdata, completed);
          acknowledge_time = u_reg.acknowledge_time;
        end
        compute_reset_at(offset);
      join
      repeat (8) @(posedge clk);
      if (!completed) begin
        report($sformatf("transfer with rst_n at offset %0d not acknowledged", offset));
      end

      if (write) begin
        reg_read(MIN_COEF, outcome);
      end else begin
        outcome = rdata;
      end
      outcome = outcome & 32'h0000_FFFF;

      // performed before the reset: write cleared, or read of old data
      if ((write && outcome == 0) || (!write && outcome == value)) begin
        if (!before_seen) begin
          switch_offset = offset;
          $display("[%0t] NOTE %s sweep: first performed before the reset at rst_n offset %0d",
                   $time, write ? "write" : "read", offset);
        end
        before_seen = 1'b1;
      end else if ((write && outcome == value) || (!write && outcome == 0)) begin
        // an access performed after the reset is acknowledged after it
        if (acknowledge_time < sweep_release_time) begin
          report($sformatf("%s with rst_n at offset %0d acknowledged at %0.3f ns, before the reset ended at %0.3f ns, gives the outcome of an access after it",
                           write ? "write" : "read", offset, acknowledge_time, sweep_release_time));
        end
        if (before_seen) begin
          report($sformatf("%s with rst_n at offset %0d performed after the reset, an earlier offset before it",
                           write ? "write" : "read", offset));
        end
        after_seen = 1'b1;
      end else begin
        report($sformatf("%s with rst_n at offset %0d gives 0x%08h, expected 0x%08h or 0",
                         write ? "write" : "read", offset, outcome, value));
      end
    end

    if (!before_seen || !after_seen) begin
      report($sformatf("%s sweep: an outcome never occurred (before %b, after %b)",
                       write ? "write" : "read", before_seen, after_seen));
    end
    reg_write(MIN_COEF, 32'h0);
  endtask

  // A request raised well inside a longer compute reset must wait for its
  // end: a write stays done, and a read returns the reset value.
  task automatic access_inside_reset(input logic write);
    logic [31:0] rdata;
    logic        completed;
    realtime     release_time;
    realtime     acknowledge_time;
    reg_write(MIN_COEF, 32'h0000_2468);
    @(posedge clk);
    #(CLK_SKEW_NS * 1ns);
    rst_n = 1'b0;
    repeat (4 * RESET_CLK_MIN) @(posedge clk);
    fork
      begin
        u_reg.access(write, MIN_COEF, 32'h0000_1357, rdata, completed);
        acknowledge_time = u_reg.acknowledge_time;
      end
      begin
        repeat (12 * RESET_CLK_MIN) @(posedge clk);
        #(CLK_SKEW_NS * 1ns);
        rst_n        = 1'b1;
        release_time = $realtime;
      end
    join
    if (!completed || acknowledge_time < release_time) begin
      report($sformatf("%s raised inside a compute reset was acknowledged at %0.3f ns, the reset ended at %0.3f ns",
                       write ? "write" : "read", acknowledge_time, release_time));
    end
    if (write) begin
      reg_expect(MIN_COEF, 32'h0000_FFFF, 32'h0000_1357, "write raised inside a compute reset");
    end else if ((rdata & 32'h0000_FFFF) != 0) begin
      report($sformatf("read raised inside a compute reset returned 0x%08h, expected the reset value 0", rdata));
    end
    reg_write(MIN_COEF, 32'h0);
  endtask

  task automatic plan_random_events();
    event_kind_t kind;
    longint      when;
    for (int index = 0; index < 4; index++) begin
      kind = event_kind_t'($urandom % 3);
      when = 200 + longint'($urandom % (case_cycles > 400 ? case_cycles / 2 : 200));
      plan_event(kind, TRIGGER_CYCLES, when, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  task automatic watchdog(input real limit_ns);
    #(limit_ns * 1ns);
    report($sformatf("watchdog after %0.0f ns: %0d beats, %0d descriptors, %0d tlo beats",
                     limit_ns, u_source.accepted, u_adapter.dsc_count, u_adapter.tlo_count));
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  function automatic string default_case(input string test);
    case (test)
      "workload":    return "workload";
      "malformed":   return "malformed";
      "flat":        return "flat";
      "bounds":      return "bounds";
      "ties":        return "ties";
      "reads_ahead": return "bounds";
      "enable_midframe": return "enable_midframe";
      default:       return "small";
    endcase
  endfunction

  initial begin : main
    real plays;
    int  write_switch;
    int  read_switch;

    rst_n     = 1'b0;
    rrst_n    = 1'b0;
    armed     = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    errors    = 0;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_name = default_case(test_name);
    void'($value$plusargs("case=%s", case_name));
    case_dir  = {"tests/cases/", case_name};
    // the clocks need picosecond steps
    if (1ps == 0.0) begin
      report("time precision is coarser than 1 ps");
      finish_run();
    end
    #(1ps);

    if (LANES != 8 && LANES != 16 && LANES != 32) begin
      report($sformatf("bench built for LANES %0d: EFOV_LANES must be the design's 8, 16 or 32", LANES));
      finish_run();
    end
    $display("NOTE LANES %0d, search limit %0d cycles after the last beat", LANES, SEARCH_LIMIT);

    load_case();

    // room for the case as often as the test plays it, and four times that
    case (test_name)
      "reset_compute":  plays = 3.0;
      "reset_both":     plays = 5.0;
      "backpressure":   plays = 2.5;
      "reads_ahead":    plays = 2.5;
      default:          plays = 1.5;
    endcase
    fork
      watchdog((plays * 4.0 * case_cycles + 300000.0) * clk_period_ns);
    join_none

    power_up_reset(test_name == "reset_both");

    case (test_name)
      "workload", "malformed", "flat", "bounds", "ties", "reset_register", "enable_midframe": ;

      "backpressure": begin
        u_source.gap_permille        = 250;
        u_adapter.dsc_stall_permille = 300;
        u_adapter.tli_gap_permille   = 250;
        u_adapter.tlo_stall_permille = 300;
        u_adapter.latency_min        = 1;
      end

      // Reads come at once and write beats are taken slowly, so the next
      // tile of a buffer arrives while its old tile still drains.
      "reads_ahead": begin
        u_adapter.reads_ahead        = 1'b1;
        u_adapter.dsc_stall_permille = 100;
        u_adapter.tlo_stall_permille = 600;
        u_adapter.latency_min        = 1;
        u_adapter.latency_max        = 8;
      end

      "regs": begin
        regs_reset_values();
        regs_while_disabled();
      end

      "id": begin
        id_check("after power-up");
        compute_reset(RESET_CLK_MIN);
        id_check("after rst_n");
        register_reset(RESET_RCLK_MIN);
        id_check("after rrst_n");
        both_reset();
        id_check("after rst_n and rrst_n together");
      end

      "reset_compute": begin
        plan_event(EVENT_COMPUTE, TRIGGER_BEATS, 1000, 0);
        if (pass_tiles.size() > 0 && pass_tiles[0] > 0) begin
          plan_event(EVENT_COMPUTE, TRIGGER_PASS, 3, 200);
        end
        if (check_beats.size() > 1) begin
          plan_event(EVENT_COMPUTE, TRIGGER_BEATS, check_beats[1], 2000);
        end
      end

      "reset_both": begin
        access_inside_reset(1'b1);
        access_inside_reset(1'b0);
        transfer_sweep(1'b1, write_switch);
        transfer_sweep(1'b0, read_switch);

        // reads and writes take the same path, so the reset offset at
        // which they are first performed before it must agree
        if (write_switch - read_switch > 3 || read_switch - write_switch > 3) begin
          report($sformatf("transfers first performed before rst_n at offset %0d (write) and %0d (read)",
                           write_switch, read_switch));
        end
        plan_random_events();
      end

      default: begin
        report({"unknown test ", test_name});
        finish_run();
      end
    endcase

    play_plan();

    if (test_name == "reads_ahead") begin
      $display("NOTE %0d reads answered ahead of an unfinished write, at most %0d beats taken ahead",
               u_adapter.ahead_reads, u_adapter.ahead_beats_max);
      if (u_adapter.ahead_beats_max < AHEAD_BEATS_MIN) begin
        report($sformatf("no read delivered %0d beats ahead of an unfinished write, so no fill met a drain",
                         AHEAD_BEATS_MIN));
      end
    end

    if (test_name == "workload") begin
      $display("FIGURE ingest_cycles %0d", u_source.ingest_max);
      $display("FIGURE search_cycles %0d", search_cycles_max);
      $display("FIGURE mosaic_cycles %0d", u_adapter.pass_cycles_max);
      $display("FIGURE warp_latency_cycles %0d", warp_latency_max);
      $display("FIGURE full_start_ns %0.3f", u_source.first_accept_time);
      $display("FIGURE full_end_ns %0.3f", u_adapter.pass_end_time);
      $display("FIGURE idle_start_ns %0.3f", idle_start_time);
      $display("FIGURE idle_end_ns %0.3f", idle_end_time);
      if (u_source.ingest_frames == 0) begin
        report("no clean frame was ingested");
      end
    end

    finish_run();
  end

endmodule

// ----------------------------------------------------------------------------
// Lane count against the RTL
// ----------------------------------------------------------------------------

// Bound into the RTL top only, because a netlist has no LANES parameter.
// The elaboration error stops a build that treats it as fatal, and the run
// fails at time zero in any other.
`ifdef EFOV_TB_RTL
module efov_tb_lanes_check #(
  parameter int DESIGN_LANES = 0
) ();

  if (DESIGN_LANES != `EFOV_LANES) begin : g_mismatch
    $error("efov has LANES %0d, the bench was built with EFOV_LANES %0d", DESIGN_LANES, `EFOV_LANES);
  end

  initial begin
    if (DESIGN_LANES != `EFOV_LANES) begin
      $display("BENCH FAIL");
      $error("efov has LANES %0d, the bench was built with EFOV_LANES %0d", DESIGN_LANES, `EFOV_LANES);
    end
  end

endmodule

bind efov efov_tb_lanes_check #(.DESIGN_LANES(LANES)) u_tb_lanes_check ();
`endif
