// ============================================================================
// efov_pose_tb.sv
// Pose unit and decay table testbench
// ============================================================================

`timescale 1ps / 1ps

module efov_pose_tb;

  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_CHECKS   = 1024;

  localparam logic [3:0] OP_TABLE  = 4'd1;
  localparam logic [3:0] OP_POSE   = 4'd2;
  localparam logic [3:0] OP_MIN    = 4'd3;
  localparam logic [3:0] OP_RECORD = 4'd4;
  localparam logic [3:0] OP_GO     = 4'd5;
  localparam logic [3:0] OP_CHECK  = 4'd6;
  localparam logic [3:0] OP_END    = 4'd7;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               norm_valid = 1'b0;
  logic [5:0]         norm_patch = '0;
  logic signed [4:0]  norm_dy = '0;
  logic signed [4:0]  norm_dx = '0;
  logic               norm_flat = 1'b0;
  logic signed [15:0] norm_coef = '0;
  logic [15:0]        cfg_min_coef = '0;
  logic [2:0]         cfg_pose_we = '0;
  logic [31:0]        cfg_wdata = '0;
  logic               tbl_we = 1'b0;
  logic [5:0]         tbl_waddr = '0;
  logic [5:0]         tbl_raddr = '0;
  logic [31:0]        tbl_rdata;
  logic               pose_go = 1'b0;
  logic               fit_en = 1'b0;
  logic [5:0]         decay_index;
  logic [31:0]        decay_entry;
  logic               pose_ready;
  logic               fit_short;
  logic [6:0]         fit_count;
  logic [21:0]        elev_sum;
  logic [31:0]        pose_x;
  logic [31:0]        pose_y;
  logic [31:0]        pose_theta;
  logic signed [17:0] warp_cos;
  logic signed [17:0] warp_sin;
  logic signed [33:0] warp_ku;
  logic signed [33:0] warp_kv;

  always #364 clk = ~clk;

  efov_decay_table u_table (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .tbl_we       (tbl_we),
    .tbl_waddr    (tbl_waddr),
    .cfg_wdata    (cfg_wdata),
    .tbl_raddr    (tbl_raddr),
    .tbl_rdata    (tbl_rdata),
    .lookup_index (decay_index),
    .lookup_entry (decay_entry)
  );

  efov_pose dut (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .norm_valid   (norm_valid),
    .norm_patch   (norm_patch),
    .norm_dy      (norm_dy),
    .norm_dx      (norm_dx),
    .norm_flat    (norm_flat),
    .norm_coef    (norm_coef),
    .decay_index  (decay_index),
    .decay_entry  (decay_entry),
    .cfg_min_coef (cfg_min_coef),
    .cfg_pose_we  (cfg_pose_we),
    .cfg_wdata    (cfg_wdata),
    .pose_go      (pose_go),
    .fit_en       (fit_en),
    .pose_ready   (pose_ready),
    .fit_short    (fit_short),
    .fit_count    (fit_count),
    .elev_sum     (elev_sum),
    .pose_x       (pose_x),
    .pose_y       (pose_y),
    .pose_theta   (pose_theta),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_ku      (warp_ku),
    .warp_kv      (warp_kv)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [99:0]  commands [MAX_COMMANDS];
  logic [231:0] expects [MAX_CHECKS];
  string        folder;
  int           errors;
  int           checks;
  int           fits;
  int           fit_cycles;
  int           worst_fit_cycles;
  bit           short_seen;

  // Field order of an expect line: fit_short, fit_count, elev_sum, X, Y,
  // theta, cos, sin, Ku, Kv.
  task automatic compare(input bit with_warp, input bit short);
    logic [231:0] line;
    line = expects[checks];
    if ({fit_count, elev_sum, pose_x, pose_y, pose_theta} != line[228:104]) begin
      $display("ERROR check %0d: count %0d elev %0d x %h y %h theta %h, expected %h",
               checks, fit_count, elev_sum, pose_x, pose_y, pose_theta, line[228:104]);
      errors++;
    end
    if (with_warp && ({warp_cos, warp_sin, warp_ku, warp_kv} != line[103:0])) begin
      $display("ERROR check %0d: cos %0d sin %0d ku %0d kv %0d, expected %h",
               checks, warp_cos, warp_sin, warp_ku, warp_kv, line[103:0]);
      errors++;
    end
    if (with_warp && (short != line[229])) begin
      $display("ERROR check %0d: fit_short %0d, expected %0d", checks, short, line[229]);
      errors++;
    end
    checks++;
  endtask

  always @(negedge clk) begin
    if (fit_short) begin
      short_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Command player
  // ---------------------------------------------------------------------------

  initial begin
    logic [99:0] word;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/math/vectors";
    end
    $readmemh({folder, "/pose_cmd.hex"}, commands);
    $readmemh({folder, "/pose_expect.hex"}, expects);
    errors           = 0;
    checks           = 0;
    fits             = 0;
    worst_fit_cycles = 0;
    repeat (8) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    for (int index = 0; index < MAX_COMMANDS; index++) begin
      word = commands[index];
      if (word[99:96] == OP_END) begin
        break;
      end
      case (word[99:96])
        OP_TABLE: begin
          tbl_we    <= 1'b1;
          tbl_waddr <= word[37:32];
          cfg_wdata <= word[31:0];
          @(negedge clk);
          tbl_we    <= 1'b0;
          tbl_raddr <= word[37:32];
          cfg_wdata <= '0;
          @(negedge clk);
          if (tbl_rdata != word[31:0]) begin
            $display("ERROR table %0d read %h, expected %h", word[37:32], tbl_rdata, word[31:0]);
            errors++;
          end
        end
        OP_POSE: begin
          cfg_pose_we <= word[34:32];
          cfg_wdata   <= word[31:0];
          @(negedge clk);
          cfg_pose_we <= '0;
          cfg_wdata   <= '0;
          @(negedge clk);
        end
        OP_MIN: begin
          cfg_min_coef <= word[15:0];
          @(negedge clk);
        end
        OP_RECORD: begin
          norm_valid <= 1'b1;
          norm_flat  <= word[48];
          norm_patch <= word[37:32];
          norm_dy    <= word[28:24];
          norm_dx    <= word[20:16];
          norm_coef  <= word[15:0];
          @(negedge clk);
          norm_valid <= 1'b0;
          norm_coef  <= 'x;
          repeat (int'(word[42:40])) @(negedge clk);
        end
        OP_GO: begin
          repeat (int'(word[15:0])) @(negedge clk);
          pose_go    <= 1'b1;
          fit_en     <= word[16];
          short_seen <= 1'b0;
          @(negedge clk);
          pose_go    <= 1'b0;
          fit_en     <= 1'b0;
          fit_cycles = 1;
          while (!pose_ready && fit_cycles < 5000) begin
            @(negedge clk);
            fit_cycles++;
          end
          if (!pose_ready) begin
            $display("ERROR check %0d: no pose_ready", checks);
            errors++;
          end
          if (word[16] && !short_seen && fit_cycles > worst_fit_cycles) begin
            worst_fit_cycles = fit_cycles;
          end
          fits++;
          compare(1'b1, short_seen);
          @(negedge clk);
          if (pose_ready || fit_short) begin
            $display("ERROR check %0d: pulse longer than one cycle", checks);
            errors++;
          end
        end
        OP_CHECK: begin
          compare(1'b0, 1'b0);
        end
        default: begin
          $display("ERROR unknown command %h", word);
          errors++;
        end
      endcase
    end

    if (checks == 0) begin
      $display("ERROR no checks ran");
      errors++;
    end

    if (errors == 0) begin
      $display("FIGURE pose_checks %0d", checks);
      $display("FIGURE pose_fit_cycles %0d", worst_fit_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("pose mismatches");
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
