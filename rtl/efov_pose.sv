// ============================================================================
// efov_pose.sv
// Patch selection, motion fit and pose update
// ============================================================================

module efov_pose (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic               norm_valid,
  input  logic [5:0]         norm_patch,
  input  logic signed [4:0]  norm_dy,
  input  logic signed [4:0]  norm_dx,
  input  logic               norm_flat,
  input  logic signed [15:0] norm_coef,

  output logic [5:0]         decay_index,
  input  logic [31:0]        decay_entry,

  input  logic [15:0]        cfg_min_coef,
  input  logic [2:0]         cfg_pose_we,
  input  logic [31:0]        cfg_wdata,

  input  logic               pose_go,
  input  logic               fit_en,
  output logic               pose_ready,
  output logic               fit_short,

  output logic [6:0]         fit_count,
  output logic [21:0]        elev_sum,
  output logic [31:0]        pose_x,
  output logic [31:0]        pose_y,
  output logic [31:0]        pose_theta,
  output logic signed [17:0] warp_cos,
  output logic signed [17:0] warp_sin,
  output logic signed [33:0] warp_ku,
  output logic signed [33:0] warp_kv
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic unit_busy;

  efov_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rst | unit_busy),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Record selection
  // ---------------------------------------------------------------------------

  logic               rec1_valid;
  logic               rec1_first;
  logic               rec1_used;
  logic [5:0]         rec1_patch;
  logic signed [4:0]  rec1_dy;
  logic signed [4:0]  rec1_dx;
  logic [14:0]        rec1_rho;

  always_ff @(posedge gclk) begin
    rec1_first <= (norm_patch == 6'd0);
    rec1_used  <= !norm_flat && (norm_coef >= $signed(cfg_min_coef));
    rec1_patch <= norm_patch;
    rec1_dy    <= norm_dy;
    rec1_dx    <= norm_dx;
    rec1_rho   <= norm_coef[15] ? 15'd0 : norm_coef[14:0];
  end

  assign decay_index = rec1_rho[14:9];

  // ---------------------------------------------------------------------------
  // Patch geometry and decay entry
  // ---------------------------------------------------------------------------

  // Patch centres in half samples: U = 26 i + 37, V = 64 j + 31.
  logic [7:0]  centre_u;
  logic [8:0]  centre_v;
  logic [15:0] square_u;
  logic [17:0] square_v;

  always_comb begin
    case (rec1_patch[5:3])
      3'd0:    centre_u = 8'd37;
      3'd1:    centre_u = 8'd63;
      3'd2:    centre_u = 8'd89;
      3'd3:    centre_u = 8'd115;
      3'd4:    centre_u = 8'd141;
      3'd5:    centre_u = 8'd167;
      3'd6:    centre_u = 8'd193;
      default: centre_u = 8'd219;
    endcase
  end

  assign centre_v = {rec1_patch[2:0], 6'd31};
  assign square_u = centre_u * centre_u;
  assign square_v = centre_v * centre_v;

  logic               rec2_valid;
  logic               rec2_first;
  logic               rec2_used;
  logic [7:0]         rec2_u;
  logic [8:0]         rec2_v;
  logic signed [4:0]  rec2_du;
  logic signed [4:0]  rec2_dv;
  logic signed [13:0] rec2_u_dv;
  logic signed [14:0] rec2_v_du;
  logic [15:0]        rec2_square_u;
  logic [17:0]        rec2_square_v;
  logic [31:0]        rec2_entry;
  logic [8:0]         rec2_frac;

  always_ff @(posedge gclk) begin
    rec2_first    <= rec1_first;
    rec2_used     <= rec1_used;
    rec2_u        <= centre_u;
    rec2_v        <= centre_v;
    rec2_du       <= rec1_dy;
    rec2_dv       <= rec1_dx;
    rec2_u_dv     <= $signed({1'b0, centre_u}) * rec1_dx;
    rec2_v_du     <= $signed({1'b0, centre_v}) * rec1_dy;
    rec2_square_u <= square_u;
    rec2_square_v <= square_v;
    rec2_entry    <= decay_entry;
    rec2_frac     <= rec1_rho[8:0];
  end

  // ---------------------------------------------------------------------------
  // Fit terms and decay slope
  // ---------------------------------------------------------------------------

  logic               rec3_valid;
  logic               rec3_first;
  logic               rec3_used;
  logic [7:0]         rec3_u;
  logic [8:0]         rec3_v;
  logic signed [4:0]  rec3_du;
  logic signed [4:0]  rec3_dv;
  logic signed [15:0] rec3_cross;
  logic [18:0]        rec3_radius;
  logic signed [24:0] rec3_slope_frac;
  logic [15:0]        rec3_base;

  always_ff @(posedge gclk) begin
    rec3_first      <= rec2_first;
    rec3_used       <= rec2_used;
    rec3_u          <= rec2_u;
    rec3_v          <= rec2_v;
    rec3_du         <= rec2_du;
    rec3_dv         <= rec2_dv;
    rec3_cross      <= 16'(rec2_u_dv) - 16'(rec2_v_du);
    rec3_radius     <= 19'(rec2_square_u) + 19'(rec2_square_v);
    rec3_slope_frac <= $signed(rec2_entry[31:16]) * $signed({1'b0, rec2_frac});
    rec3_base       <= rec2_entry[15:0];
  end

  // ---------------------------------------------------------------------------
  // Displacement
  // ---------------------------------------------------------------------------

  // base + floor(slope * frac / 512), saturated to [0, 65535]
  logic signed [17:0] disp_sum;
  logic [15:0]        disp_next;

  assign disp_sum = $signed({2'b00, rec3_base}) + 18'(rec3_slope_frac >>> 9);

  always_comb begin
    if (disp_sum[17]) begin
      disp_next = 16'd0;
    end else if (disp_sum[16]) begin
      disp_next = 16'hffff;
    end else begin
      disp_next = disp_sum[15:0];
    end
  end

  logic               rec4_valid;
  logic               rec4_first;
  logic               rec4_used;
  logic [7:0]         rec4_u;
  logic [8:0]         rec4_v;
  logic signed [4:0]  rec4_du;
  logic signed [4:0]  rec4_dv;
  logic signed [15:0] rec4_cross;
  logic [18:0]        rec4_radius;
  logic [15:0]        rec4_disp;

  always_ff @(posedge gclk) begin
    rec4_first  <= rec3_first;
    rec4_used   <= rec3_used;
    rec4_u      <= rec3_u;
    rec4_v      <= rec3_v;
    rec4_du     <= rec3_du;
    rec4_dv     <= rec3_dv;
    rec4_cross  <= rec3_cross;
    rec4_radius <= rec3_radius;
    rec4_disp   <= disp_next;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rec1_valid <= 1'b0;
      rec2_valid <= 1'b0;
      rec3_valid <= 1'b0;
      rec4_valid <= 1'b0;
    end else begin
      rec1_valid <= norm_valid;
      rec2_valid <= rec1_valid;
      rec3_valid <= rec2_valid;
      rec4_valid <= rec3_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame sums
  // ---------------------------------------------------------------------------

  // Patch 0 opens the sums of a frame, so records of an aborted frame never
  // reach the next fit.
  logic [6:0]         record_count;
  logic [6:0]         sum_n;
  logic [13:0]        sum_u;
  logic [14:0]        sum_v;
  logic signed [10:0] sum_du;
  logic signed [10:0] sum_dv;
  logic signed [20:0] sum_cross;
  logic [24:0]        sum_radius;
  logic [21:0]        sum_disp;
  logic               fit_open;

  always_ff @(posedge gclk) begin
    if (rst) begin
      record_count <= 7'd0;
    end else if (rec4_valid) begin
      record_count <= rec4_first ? 7'd1 : record_count + 7'd1;
    end else if (fit_open) begin
      record_count <= 7'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rec4_valid) begin
      if (rec4_first) begin
        sum_n      <= 7'(rec4_used);
        sum_u      <= rec4_used ? 14'(rec4_u) : 14'd0;
        sum_v      <= rec4_used ? 15'(rec4_v) : 15'd0;
        sum_du     <= rec4_used ? 11'(rec4_du) : 11'sd0;
        sum_dv     <= rec4_used ? 11'(rec4_dv) : 11'sd0;
        sum_cross  <= rec4_used ? 21'(rec4_cross) : 21'sd0;
        sum_radius <= rec4_used ? 25'(rec4_radius) : 25'd0;
        sum_disp   <= rec4_used ? 22'(rec4_disp) : 22'd0;
      end else if (rec4_used) begin
        sum_n      <= sum_n + 7'd1;
        sum_u      <= sum_u + 14'(rec4_u);
        sum_v      <= sum_v + 15'(rec4_v);
        sum_du     <= sum_du + 11'(rec4_du);
        sum_dv     <= sum_dv + 11'(rec4_dv);
        sum_cross  <= sum_cross + 21'(rec4_cross);
        sum_radius <= sum_radius + 25'(rec4_radius);
        sum_disp   <= sum_disp + 22'(rec4_disp);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fit sequence
  // ---------------------------------------------------------------------------

  // One step a multiply-accumulate, a division or a CORDIC run, in order:
  //   0..2   num_w = N*A - Su*Sdv + Sv*Sdu
  //   3..6   den_w = N*B - Su*Su - Sv*Sv, w = floor(2^17 num_w / den_w)
  //   7..10  d0u, d0v
  //   11..15 CORDIC of the old angle, X, Y and theta update
  //   16..20 CORDIC of the new angle, Ku, Kv
  typedef enum logic [2:0] {
    FIT_IDLE,
    FIT_WAIT,
    FIT_LAUNCH,
    FIT_BUSY,
    FIT_FINISH
  } fit_state_t;

  typedef enum logic [1:0] {
    OP_MULTIPLY,
    OP_DIVIDE,
    OP_CORDIC,
    OP_READY
  } fit_op_t;

  typedef enum logic [1:0] {
    INIT_ZERO,
    INIT_KEEP,
    INIT_SUM_DU,
    INIT_SUM_DV
  } acc_init_t;

  localparam logic [4:0] STEP_FIRST_WARP = 5'd16;

  fit_state_t         fit_state;
  logic [4:0]         step;
  fit_op_t            step_op;
  logic signed [17:0] step_multiplier;
  logic signed [33:0] step_multiplicand;
  acc_init_t          step_init;
  logic               step_negate;

  logic signed [52:0] acc;
  logic signed [27:0] fit_num;
  logic signed [19:0] fit_w;
  logic signed [33:0] fit_d0u;
  logic signed [33:0] fit_d0v;
  logic signed [17:0] theta;

  logic signed [17:0] cordic_cos;
  logic signed [17:0] cordic_sin;

  always_comb begin
    step_op           = OP_MULTIPLY;
    step_multiplier   = 18'sd0;
    step_multiplicand = 34'sd0;
    step_init         = INIT_ZERO;
    step_negate       = 1'b0;
    case (step)
      5'd0: begin
        step_multiplier   = 18'(sum_n);
        step_multiplicand = 34'(sum_cross);
      end
      5'd1: begin
        step_multiplier   = 18'(sum_u);
        step_multiplicand = 34'(sum_dv);
        step_init         = INIT_KEEP;
        step_negate       = 1'b1;
      end
      5'd2: begin
        step_multiplier   = 18'(sum_v);
        step_multiplicand = 34'(sum_du);
        step_init         = INIT_KEEP;
      end
      5'd3: begin
        step_multiplier   = 18'(sum_n);
        step_multiplicand = 34'(sum_radius);
      end
      5'd4: begin
        step_multiplier   = 18'(sum_u);
        step_multiplicand = 34'(sum_u);
        step_init         = INIT_KEEP;
        step_negate       = 1'b1;
      end
      5'd5: begin
        step_multiplier   = 18'(sum_v);
        step_multiplicand = 34'(sum_v);
        step_init         = INIT_KEEP;
        step_negate       = 1'b1;
      end
      5'd6: begin
        step_op = OP_DIVIDE;
      end
      5'd7: begin
        step_multiplier   = 18'(sum_v);
        step_multiplicand = 34'(fit_w);
        step_init         = INIT_SUM_DU;
      end
      5'd8: begin
        step_op = OP_DIVIDE;
      end
      5'd9: begin
        step_multiplier   = 18'(sum_u);
        step_multiplicand = 34'(fit_w);
        step_init         = INIT_SUM_DV;
        step_negate       = 1'b1;
      end
      5'd10: begin
        step_op = OP_DIVIDE;
      end
      5'd11: begin
        step_op = OP_CORDIC;
      end
      5'd12: begin
        step_multiplier   = cordic_cos;
        step_multiplicand = fit_d0u;
      end
      5'd13: begin
        step_multiplier   = cordic_sin;
        step_multiplicand = fit_d0v;
        step_init         = INIT_KEEP;
        step_negate       = 1'b1;
      end
      5'd14: begin
        step_multiplier   = cordic_sin;
        step_multiplicand = fit_d0u;
      end
      5'd15: begin
        step_multiplier   = cordic_cos;
        step_multiplicand = fit_d0v;
        step_init         = INIT_KEEP;
      end
      5'd16: begin
        step_op = OP_CORDIC;
      end
      5'd17: begin
        step_multiplier   = cordic_cos;
        step_multiplicand = 34'($signed(pose_x));
      end
      5'd18: begin
        step_multiplier   = cordic_sin;
        step_multiplicand = 34'($signed(pose_y));
        step_init         = INIT_KEEP;
      end
      5'd19: begin
        step_multiplier   = cordic_cos;
        step_multiplicand = 34'($signed(pose_y));
      end
      5'd20: begin
        step_multiplier   = cordic_sin;
        step_multiplicand = 34'($signed(pose_x));
        step_init         = INIT_KEEP;
        step_negate       = 1'b1;
      end
      default: begin
        step_op = OP_READY;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate
  // ---------------------------------------------------------------------------

  // Shift-and-add over the 18 multiplier bits. Bit 17 carries negative
  // weight, so its partial product is subtracted.
  logic [17:0]        mul_bits;
  logic signed [52:0] mul_shifted;
  logic [4:0]         mul_count;
  logic               mul_negate;
  logic               mul_last;
  logic               mul_subtract;
  logic signed [52:0] acc_launch;

  assign mul_last     = (mul_count == 5'd17);
  assign mul_subtract = mul_negate ^ mul_last;

  always_comb begin
    case (step_init)
      INIT_ZERO:   acc_launch = 53'sd0;
      INIT_KEEP:   acc_launch = acc;
      INIT_SUM_DU: acc_launch = 53'(sum_du) <<< 17;
      default:     acc_launch = 53'(sum_dv) <<< 17;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (fit_state == FIT_LAUNCH && step_op == OP_MULTIPLY) begin
      mul_bits    <= step_multiplier;
      mul_shifted <= 53'(step_multiplicand);
      mul_count   <= 5'd0;
      mul_negate  <= step_negate;
      acc         <= acc_launch;
    end else if (fit_state == FIT_BUSY && step_op == OP_MULTIPLY) begin
      if (mul_bits[0]) begin
        acc <= mul_subtract ? acc - mul_shifted : acc + mul_shifted;
      end
      mul_bits    <= mul_bits >> 1;
      mul_shifted <= mul_shifted <<< 1;
      mul_count   <= mul_count + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Divider and CORDIC
  // ---------------------------------------------------------------------------

  logic               divide_start;
  logic               divide_for_w;
  logic signed [45:0] divide_dividend;
  logic [31:0]        divide_divisor;
  logic               divide_done;
  logic signed [45:0] divide_quotient;
  logic               cordic_start;
  logic               cordic_done;

  assign cordic_start = (fit_state == FIT_LAUNCH) && (step_op == OP_CORDIC);

  // divide_start and divide_for_w are registered by the fit control, so the
  // divider's wide operand registers see no state decode.
  always_comb begin
    if (divide_for_w) begin
      divide_dividend = {fit_num[27], fit_num, 17'd0};
      divide_divisor  = acc[31:0];
    end else begin
      divide_dividend = acc[45:0];
      divide_divisor  = {24'd0, sum_n, 1'b0};
    end
  end

  efov_seq_divider #(
    .DIVIDEND_WIDTH (46),
    .DIVISOR_WIDTH  (32)
  ) u_divider (
    .clk      (gclk),
    .rst      (rst),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  efov_cordic u_cordic (
    .clk     (gclk),
    .rst     (rst),
    .start   (cordic_start),
    .angle   (theta),
    .done    (cordic_done),
    .cos_out (cordic_cos),
    .sin_out (cordic_sin)
  );

  // ---------------------------------------------------------------------------
  // Fit control
  // ---------------------------------------------------------------------------

  logic step_complete;

  always_comb begin
    case (step_op)
      OP_MULTIPLY: step_complete = mul_last;
      OP_DIVIDE:   step_complete = divide_done;
      OP_CORDIC:   step_complete = cordic_done;
      default:     step_complete = 1'b1;
    endcase
  end

  assign fit_open = (fit_state == FIT_WAIT) && (record_count == 7'd64);

  always_ff @(posedge gclk) begin
    if (rst) begin
      fit_state    <= FIT_IDLE;
      step         <= 5'd0;
      pose_ready   <= 1'b0;
      fit_short    <= 1'b0;
      fit_count    <= 7'd0;
      elev_sum     <= 22'd0;
      divide_start <= 1'b0;
      divide_for_w <= 1'b0;
    end else begin
      pose_ready   <= 1'b0;
      fit_short    <= 1'b0;
      divide_start <= 1'b0;
      case (fit_state)
        FIT_IDLE: begin
          if (pose_go) begin
            fit_state <= fit_en ? FIT_WAIT : FIT_LAUNCH;
            step      <= STEP_FIRST_WARP;
          end
        end
        FIT_WAIT: begin
          if (fit_open) begin
            fit_state <= FIT_LAUNCH;
            fit_count <= sum_n;
            elev_sum  <= sum_disp;
            if (sum_n < 7'd3) begin
              fit_short <= 1'b1;
            end else begin
              step <= 5'd0;
            end
          end
        end
        FIT_LAUNCH: begin
          if (step_op == OP_READY) begin
            fit_state  <= FIT_IDLE;
            pose_ready <= 1'b1;
          end else begin
            fit_state <= FIT_BUSY;
          end
        end
        FIT_BUSY: begin
          if (step_complete) begin
            fit_state <= FIT_FINISH;
          end
        end
        default: begin
          // Steps 6, 8 and 10 are the divisions, step 6 the one for w
          fit_state    <= FIT_LAUNCH;
          step         <= step + 5'd1;
          divide_start <= (step == 5'd5) || (step == 5'd7) || (step == 5'd9);
          divide_for_w <= (step == 5'd5);
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Step results
  // ---------------------------------------------------------------------------

  logic signed [20:0] theta_difference;
  logic signed [17:0] theta_clamped;
  logic signed [17:0] theta_written;

  assign theta_difference = 21'(theta) - 21'(fit_w);

  always_comb begin
    if (theta_difference > 21'sd32768) begin
      theta_clamped = 18'sd32768;
    end else if (theta_difference < -21'sd32768) begin
      theta_clamped = -18'sd32768;
    end else begin
      theta_clamped = theta_difference[17:0];
    end
  end

  always_comb begin
    if ($signed(cfg_wdata) > 32'sd32768) begin
      theta_written = 18'sd32768;
    end else if ($signed(cfg_wdata) < -32'sd32768) begin
      theta_written = -18'sd32768;
    end else begin
      theta_written = cfg_wdata[17:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (fit_state == FIT_FINISH) begin
      case (step)
        5'd2:    fit_num  <= acc[27:0];
        5'd6:    fit_w    <= divide_quotient[19:0];
        5'd8:    fit_d0u  <= divide_quotient[33:0];
        5'd10:   fit_d0v  <= divide_quotient[33:0];
        5'd18:   warp_ku  <= acc[49:16];
        5'd20:   warp_kv  <= acc[49:16];
        default: ;
      endcase
      if (step == STEP_FIRST_WARP) begin
        warp_cos <= cordic_cos;
        warp_sin <= cordic_sin;
      end
    end
  end

  // X and Y wrap in 32 bits, so only acc[47:16] of each floor(acc / 2^16)
  // is needed.
  always_ff @(posedge gclk) begin
    if (rst) begin
      pose_x <= 32'd0;
      pose_y <= 32'd0;
      theta  <= 18'sd0;
    end else if (fit_state == FIT_FINISH && step == 5'd13) begin
      pose_x <= pose_x - acc[47:16];
    end else if (fit_state == FIT_FINISH && step == 5'd15) begin
      pose_y <= pose_y - acc[47:16];
      theta  <= theta_clamped;
    end else begin
      if (cfg_pose_we[0]) begin
        pose_x <= cfg_wdata;
      end
      if (cfg_pose_we[1]) begin
        pose_y <= cfg_wdata;
      end
      if (cfg_pose_we[2]) begin
        theta <= theta_written;
      end
    end
  end

  assign pose_theta = 32'(theta);

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  assign unit_busy = norm_valid | rec1_valid | rec2_valid | rec3_valid | rec4_valid
                   | (fit_state != FIT_IDLE) | pose_go | pose_ready | fit_short
                   | (|cfg_pose_we);

endmodule
