// ============================================================================
// efov_tile_scan.sv
// Tile list of a mosaic pass in raster order
// ============================================================================

module efov_tile_scan (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_start,

  input  logic signed [17:0]     warp_cos,
  input  logic signed [17:0]     warp_sin,
  input  logic signed [33:0]     warp_ku,
  input  logic signed [33:0]     warp_kv,
  input  logic [31:0]            pose_x,
  input  logic [31:0]            pose_y,
  input  logic [39:0]            cfg_base,
  input  logic [7:0]             cfg_cols,
  input  logic [7:0]             cfg_rows,

  output logic signed [17:0]     pass_cos,
  output logic signed [17:0]     pass_sin,

  output logic                   tile_valid,
  input  logic                   tile_ready,
  output logic [7:0]             tile_col,
  output logic [7:0]             tile_row,
  output logic [28:0]            tile_block,
  output logic [35:0]            tile_u,
  output logic [35:0]            tile_v,
  output logic                   scan_done,
  output logic                   tile_clipped
);

  localparam logic signed [35:0] U_LIMIT = 36'sd8323072;   // 127 * 16 * 2^12
  localparam logic signed [35:0] V_LIMIT = 36'sd16711680;  // 255 * 16 * 2^12

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MULTIPLY,
    ORIGIN,
    CORNERS,
    DONE
  } scan_state_t;

  scan_state_t state;

  // --------------------------------------------------------------------------
  // Scan window
  // --------------------------------------------------------------------------

  logic signed [16:0] pose_xi;
  logic signed [16:0] pose_yi;
  logic signed [11:0] window_low_x;
  logic signed [11:0] window_high_x;
  logic signed [11:0] window_low_y;
  logic signed [11:0] window_high_y;
  logic               unused_bits;

  // Only the integer pose moves the window, and the base is tile aligned
  assign pose_xi       = 17'(signed'(pose_x[31:16]));
  assign pose_yi       = 17'(signed'(pose_y[31:16]));
  assign unused_bits   = ^{pose_x[15:0], pose_y[15:0], cfg_base[10:0]};
  assign window_low_x  = 12'((pose_xi - 17'sd288) >>> 5);
  assign window_high_x = 12'((pose_xi + 17'sd288) >>> 5);
  assign window_low_y  = 12'((pose_yi - 17'sd288) >>> 5);
  assign window_high_y = 12'((pose_yi + 17'sd288) >>> 5);

  logic signed [11:0] col_first;
  logic signed [11:0] col_last;
  logic signed [11:0] row_last;
  logic signed [11:0] col;
  logic signed [11:0] row;
  logic [11:0]        multiplier_col;
  logic [11:0]        multiplier_row;
  logic [3:0]         multiply_step;

  logic signed [33:0] pass_ku;
  logic signed [33:0] pass_kv;
  logic signed [35:0] cos_wide;
  logic signed [35:0] sin_wide;
  logic signed [35:0] cos_31;
  logic signed [35:0] sin_31;

  assign cos_wide = 36'(pass_cos);
  assign sin_wide = 36'(pass_sin);

  // --------------------------------------------------------------------------
  // Origin of the first tile by shift and add
  // --------------------------------------------------------------------------

  logic signed [35:0] acc_u;
  logic signed [35:0] acc_v;
  logic signed [19:0] acc_row;
  logic signed [35:0] term_u;
  logic signed [35:0] term_v;
  logic signed [19:0] term_row;
  logic               term_negative;

  // Two's complement multipliers: the sign bit comes first, with negative
  // weight. Terms are registered one step ahead of the accumulators.
  always_ff @(posedge clk) begin
    term_u        <= (multiplier_col[11] ? cos_wide : 36'sd0) + (multiplier_row[11] ? sin_wide : 36'sd0);
    term_v        <= (multiplier_row[11] ? cos_wide : 36'sd0) - (multiplier_col[11] ? sin_wide : 36'sd0);
    term_row      <= multiplier_row[11] ? 20'(cfg_cols) : 20'sd0;
    term_negative <= multiply_step == 4'd0;
  end

  // --------------------------------------------------------------------------
  // Corner walk
  // --------------------------------------------------------------------------

  logic signed [35:0] base_u;
  logic signed [35:0] base_v;
  logic signed [35:0] row_u;
  logic signed [35:0] row_v;
  logic signed [19:0] row_base;
  logic signed [35:0] corner_u;
  logic signed [35:0] corner_v;
  logic [1:0]         corner;
  logic [3:0]         flags;
  logic [3:0]         flags_now;
  logic               touched;
  logic               in_range;
  logic               listed;
  logic               stall;
  logic               row_end;
  logic               scan_end;
  logic signed [35:0] step_u;
  logic signed [35:0] step_v;
  logic signed [35:0] next_base_u;
  logic signed [35:0] next_base_v;
  logic signed [35:0] next_row_u;
  logic signed [35:0] next_row_v;

  assign flags_now = flags | {corner_v < V_LIMIT, !corner_v[35], corner_u < U_LIMIT, !corner_u[35]};
  assign touched   = &flags_now;
  assign in_range  = !col[11] && (col[10:0] < 11'(cfg_cols)) && !row[11] && (row[10:0] < 11'(cfg_rows));
  assign listed    = touched && in_range;
  assign stall     = (corner == 2'd3) && listed && tile_valid && !tile_ready;
  assign row_end   = col == col_last;
  assign scan_end  = row_end && (row == row_last);

  // Corners in the order (0,0), (31,0), (31,31), (0,31)
  always_comb begin
    case (corner)
      2'd0:    begin step_u = cos_31;  step_v = -sin_31; end
      2'd1:    begin step_u = sin_31;  step_v = cos_31;  end
      default: begin step_u = -cos_31; step_v = sin_31;  end
    endcase
  end

  assign next_row_u  = row_u + (sin_wide <<< 5);
  assign next_row_v  = row_v + (cos_wide <<< 5);
  assign next_base_u = row_end ? next_row_u : base_u + (cos_wide <<< 5);
  assign next_base_v = row_end ? next_row_v : base_v - (sin_wide <<< 5);

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (scan_start) begin
      state <= SETUP;
    end else begin
      case (state)
        SETUP:    state <= MULTIPLY;
        MULTIPLY: if (multiply_step == 4'd12) state <= ORIGIN;
        ORIGIN:   state <= CORNERS;
        CORNERS:  if ((corner == 2'd3) && !stall && scan_end) state <= DONE;
        default:  state <= state;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SETUP: begin
        pass_cos       <= warp_cos;
        pass_sin       <= warp_sin;
        pass_ku        <= warp_ku;
        pass_kv        <= warp_kv;
        col_first      <= window_low_x;
        col_last       <= window_high_x;
        row_last       <= window_high_y;
        col            <= window_low_x;
        row            <= window_low_y;
        multiplier_col <= window_low_x;
        multiplier_row <= window_low_y;
        multiply_step  <= 4'd0;
        acc_u          <= 36'sd0;
        acc_v          <= 36'sd0;
        acc_row        <= 20'sd0;
      end
      MULTIPLY: begin
        cos_31         <= (cos_wide <<< 5) - cos_wide;
        sin_31         <= (sin_wide <<< 5) - sin_wide;
        if (multiply_step != 4'd0) begin
          acc_u   <= term_negative ? -term_u : (acc_u <<< 1) + term_u;
          acc_v   <= term_negative ? -term_v : (acc_v <<< 1) + term_v;
          acc_row <= term_negative ? -term_row : (acc_row <<< 1) + term_row;
        end
        multiplier_col <= multiplier_col << 1;
        multiplier_row <= multiplier_row << 1;
        multiply_step  <= multiply_step + 4'd1;
      end
      ORIGIN: begin
        base_u   <= (acc_u <<< 5) - 36'(pass_ku);
        base_v   <= (acc_v <<< 5) - 36'(pass_kv);
        row_u    <= (acc_u <<< 5) - 36'(pass_ku);
        row_v    <= (acc_v <<< 5) - 36'(pass_kv);
        corner_u <= (acc_u <<< 5) - 36'(pass_ku);
        corner_v <= (acc_v <<< 5) - 36'(pass_kv);
        row_base <= acc_row;
        corner   <= 2'd0;
        flags    <= 4'd0;
      end
      CORNERS: begin
        if (corner != 2'd3) begin
          corner_u <= corner_u + step_u;
          corner_v <= corner_v + step_v;
          flags    <= flags_now;
          corner   <= corner + 2'd1;
        end else if (!stall) begin
          corner_u <= next_base_u;
          corner_v <= next_base_v;
          base_u   <= next_base_u;
          base_v   <= next_base_v;
          flags    <= 4'd0;
          corner   <= 2'd0;
          if (row_end) begin
            row_u    <= next_row_u;
            row_v    <= next_row_v;
            row_base <= row_base + 20'(cfg_cols);
            col      <= col_first;
            row      <= row + 12'sd1;
          end else begin
            col <= col + 12'sd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Tile list output
  // --------------------------------------------------------------------------

  logic listing;

  assign listing = (state == CORNERS) && (corner == 2'd3) && !stall;

  always_ff @(posedge clk) begin
    if (rst || scan_start) begin
      tile_valid   <= 1'b0;
      tile_clipped <= 1'b0;
    end else begin
      tile_clipped <= listing && touched && !in_range;
      if (listing && listed) begin
        tile_valid <= 1'b1;
      end else if (tile_ready) begin
        tile_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (listing && listed) begin
      tile_col   <= col[7:0];
      tile_row   <= row[7:0];
      tile_block <= cfg_base[39:11] + 29'(row_base + 20'(col));
      tile_u     <= base_u;
      tile_v     <= base_v;
    end
  end

  assign scan_done = (state == DONE) && !tile_valid;

endmodule
