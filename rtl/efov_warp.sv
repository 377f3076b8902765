// ============================================================================
// efov_warp.sv
// Warp-blend pipeline, coordinate issue to tile write
// ============================================================================

module efov_warp (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pass_start,

  input  logic signed [17:0]     warp_cos,
  input  logic signed [17:0]     warp_sin,

  input  logic [1:0]             tile_ready,
  input  logic [1:0][35:0]       tile_u,
  input  logic [1:0][35:0]       tile_v,
  output logic [1:0]             tile_taken,
  input  logic [1:0][8:0]        fill_count,

  output logic                   wrp_re,
  output logic [3:0][7:0]        wrp_addr,
  input  logic [3:0][255:0]      cur_word,

  output logic                   tile_read_next,
  output logic                   tile_read_next_buffer,
  output logic                   tile_read,
  output logic                   tile_read_buffer,
  output logic [7:0]             tile_read_word,
  input  logic [1:0][63:0]       tile_capture,

  output logic                   tile_write_next,
  output logic                   tile_write_next_buffer,
  output logic                   tile_write,
  output logic                   tile_write_buffer,
  output logic [7:0]             tile_write_word,
  output logic [63:0]            tile_write_data,

  output logic [4:0]             latency_max
);

  // --------------------------------------------------------------------------
  // Issue position
  // --------------------------------------------------------------------------

  logic [1:0]         issue_phase;
  logic [4:0]         issue_stamp;
  logic               pos_loaded;
  logic               pos_buffer;
  logic [4:0]         pos_x;
  logic [4:0]         pos_y;
  logic signed [35:0] pos_u;
  logic signed [35:0] pos_v;
  logic signed [35:0] row_u;
  logic signed [35:0] row_v;

  logic               word_filled;
  logic               start_word;
  logic               continue_word;
  logic               issue;
  logic               tile_end;
  logic               next_buffer;
  logic signed [35:0] cos_wide;
  logic signed [35:0] sin_wide;

  logic               wb_s1_valid;
  logic [35:12]       wb_s1_u;
  logic [35:12]       wb_s1_v;
  logic [1:0]         wb_s1_pixel;
  logic [7:0]         wb_s1_word;
  logic               wb_s1_buffer;
  logic [4:0]         wb_s1_stamp;

  // Local copies of the steps, constant through a pass, keep the scan's
  // registers off the accumulator paths.
  always_ff @(posedge clk) begin
    cos_wide <= 36'(warp_cos);
    sin_wide <= 36'(warp_sin);
  end

  assign word_filled   = fill_count[pos_buffer] > {1'b0, pos_y, pos_x[4:2]};
  assign start_word    = pos_loaded && (issue_phase == 2'd3) && word_filled;
  assign continue_word = wb_s1_valid && (wb_s1_pixel != 2'd3);
  assign issue         = start_word || continue_word;
  assign tile_end      = (pos_x == 5'd31) && (pos_y == 5'd31);
  assign next_buffer   = !pos_buffer;

  // Words start only when the phase counter reads 3, so that every pixel 0
  // sits in stage 1 at phase 0 and the tile port sees fixed slots.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_phase <= 2'd0;
      issue_stamp <= 5'd0;
    end else begin
      issue_phase <= issue_phase + 2'd1;
      issue_stamp <= issue_stamp + 5'd1;
    end
  end

  // Tile sequencing
  always_ff @(posedge clk) begin
    tile_taken <= 2'b00;
    if (rst || pass_start) begin
      pos_loaded <= 1'b0;
      pos_buffer <= 1'b0;
    end else if (!pos_loaded) begin
      if (tile_ready[pos_buffer]) begin
        pos_loaded             <= 1'b1;
        tile_taken[pos_buffer] <= 1'b1;
      end
    end else if (issue && tile_end) begin
      pos_buffer <= next_buffer;
      if (tile_ready[next_buffer]) begin
        tile_taken[next_buffer] <= 1'b1;
      end else begin
        pos_loaded <= 1'b0;
      end
    end
  end

  // Coordinate accumulators
  always_ff @(posedge clk) begin
    if (!pos_loaded) begin
      pos_x <= 5'd0;
      pos_y <= 5'd0;
      pos_u <= tile_u[pos_buffer];
      pos_v <= tile_v[pos_buffer];
      row_u <= tile_u[pos_buffer];
      row_v <= tile_v[pos_buffer];
    end else if (issue) begin
      if (tile_end) begin
        pos_x <= 5'd0;
        pos_y <= 5'd0;
        pos_u <= tile_u[next_buffer];
        pos_v <= tile_v[next_buffer];
        row_u <= tile_u[next_buffer];
        row_v <= tile_v[next_buffer];
      end else if (pos_x == 5'd31) begin
        pos_x <= 5'd0;
        pos_y <= pos_y + 5'd1;
        pos_u <= row_u + sin_wide;
        pos_v <= row_v + cos_wide;
        row_u <= row_u + sin_wide;
        row_v <= row_v + cos_wide;
      end else begin
        pos_x <= pos_x + 5'd1;
        pos_u <= pos_u + cos_wide;
        pos_v <= pos_v - sin_wide;
      end
    end
  end

  // Stage 1: coordinate issue
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s1_valid <= 1'b0;
    end else begin
      wb_s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wb_s1_u      <= pos_u[35:12];
      wb_s1_v      <= pos_v[35:12];
      wb_s1_pixel  <= pos_x[1:0];
      wb_s1_word   <= {pos_y, pos_x[4:2]};
      wb_s1_buffer <= pos_buffer;
    end
    if (start_word) begin
      wb_s1_stamp <= issue_stamp;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: frame addresses and inside test
  // --------------------------------------------------------------------------

  logic [6:0]       line_int;
  logic [7:0]       sample_int;
  logic             in_frame;
  logic [5:0]       line_even;
  logic [5:0]       line_odd;
  logic [6:0]       sample_even;
  logic [6:0]       sample_odd;

  logic             wb_s2_valid;
  logic             wb_s2_inside;
  logic [3:0][4:0]  wb_s2_lane;
  logic [3:0]       wb_s2_fu;
  logic [3:0]       wb_s2_fv;
  logic             wb_s2_upar;
  logic             wb_s2_vpar;
  logic [1:0]       wb_s2_pixel;
  logic [7:0]       wb_s2_word;
  logic             wb_s2_buffer;
  logic [4:0]       wb_s2_stamp;

  assign line_int    = wb_s1_u[22:16];
  assign sample_int  = wb_s1_v[23:16];
  assign in_frame      = (wb_s1_u[35:23] == 13'd0) && (line_int != 7'd127) &&
                       (wb_s1_v[35:24] == 12'd0) && (sample_int != 8'd255);

  // Neighbour rows and columns by parity
  assign line_even   = line_int[6:1] + 6'(line_int[0]);
  assign line_odd    = line_int[6:1];
  assign sample_even = sample_int[7:1] + 7'(sample_int[0]);
  assign sample_odd  = sample_int[7:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s2_valid <= 1'b0;
      wrp_re      <= 1'b0;
    end else begin
      wb_s2_valid <= wb_s1_valid;
      wrp_re      <= wb_s1_valid && in_frame;
    end
  end

  always_ff @(posedge clk) begin
    wrp_addr[0]   <= {line_even, sample_even[6:5]};
    wrp_addr[1]   <= {line_even, sample_odd[6:5]};
    wrp_addr[2]   <= {line_odd, sample_even[6:5]};
    wrp_addr[3]   <= {line_odd, sample_odd[6:5]};
    wb_s2_lane[0] <= sample_even[4:0];
    wb_s2_lane[1] <= sample_odd[4:0];
    wb_s2_lane[2] <= sample_even[4:0];
    wb_s2_lane[3] <= sample_odd[4:0];
    wb_s2_inside  <= in_frame;
    wb_s2_fu      <= wb_s1_u[15:12];
    wb_s2_fv      <= wb_s1_v[15:12];
    wb_s2_upar    <= line_int[0];
    wb_s2_vpar    <= sample_int[0];
    wb_s2_pixel   <= wb_s1_pixel;
    wb_s2_word    <= wb_s1_word;
    wb_s2_buffer  <= wb_s1_buffer;
    wb_s2_stamp   <= wb_s1_stamp;
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: frame bank access and capture
  // --------------------------------------------------------------------------

  logic             wb_s3_valid;
  logic             wb_s3_inside;
  logic [3:0][4:0]  wb_s3_lane;
  logic [3:0]       wb_s3_fu;
  logic [3:0]       wb_s3_fv;
  logic             wb_s3_upar;
  logic             wb_s3_vpar;
  logic [1:0]       wb_s3_pixel;
  logic [7:0]       wb_s3_word;
  logic             wb_s3_buffer;
  logic [4:0]       wb_s3_stamp;

  logic             wb_s4_valid;
  logic             wb_s4_inside;
  logic [3:0][4:0]  wb_s4_lane;
  logic [3:0]       wb_s4_fu;
  logic [3:0]       wb_s4_fv;
  logic             wb_s4_upar;
  logic             wb_s4_vpar;
  logic [1:0]       wb_s4_pixel;
  logic [7:0]       wb_s4_word;
  logic             wb_s4_buffer;
  logic [4:0]       wb_s4_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s3_valid <= 1'b0;
      wb_s4_valid <= 1'b0;
    end else begin
      wb_s3_valid <= wb_s2_valid;
      wb_s4_valid <= wb_s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_s3_inside <= wb_s2_inside;
    wb_s3_lane   <= wb_s2_lane;
    wb_s3_fu     <= wb_s2_fu;
    wb_s3_fv     <= wb_s2_fv;
    wb_s3_upar   <= wb_s2_upar;
    wb_s3_vpar   <= wb_s2_vpar;
    wb_s3_pixel  <= wb_s2_pixel;
    wb_s3_word   <= wb_s2_word;
    wb_s3_buffer <= wb_s2_buffer;
    wb_s3_stamp  <= wb_s2_stamp;

    wb_s4_inside <= wb_s3_inside;
    wb_s4_lane   <= wb_s3_lane;
    wb_s4_fu     <= wb_s3_fu;
    wb_s4_fv     <= wb_s3_fv;
    wb_s4_upar   <= wb_s3_upar;
    wb_s4_vpar   <= wb_s3_vpar;
    wb_s4_pixel  <= wb_s3_pixel;
    wb_s4_word   <= wb_s3_word;
    wb_s4_buffer <= wb_s3_buffer;
    wb_s4_stamp  <= wb_s3_stamp;
  end

  // --------------------------------------------------------------------------
  // Stage 5: sample selects
  // --------------------------------------------------------------------------

  logic             wb_s5_valid;
  logic             wb_s5_inside;
  logic [3:0][7:0]  wb_s5_sample;
  logic [3:0]       wb_s5_fu;
  logic [3:0]       wb_s5_fv;
  logic [1:0]       wb_s5_parity;
  logic [1:0]       wb_s5_pixel;
  logic [7:0]       wb_s5_word;
  logic             wb_s5_buffer;
  logic [4:0]       wb_s5_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s5_valid <= 1'b0;
    end else begin
      wb_s5_valid <= wb_s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      wb_s5_sample[bank] <= cur_word[bank][8*wb_s4_lane[bank] +: 8];
    end
    wb_s5_inside <= wb_s4_inside;
    wb_s5_fu     <= wb_s4_fu;
    wb_s5_fv     <= wb_s4_fv;
    wb_s5_parity <= {wb_s4_upar, wb_s4_vpar};
    wb_s5_pixel  <= wb_s4_pixel;
    wb_s5_word   <= wb_s4_word;
    wb_s5_buffer <= wb_s4_buffer;
    wb_s5_stamp  <= wb_s4_stamp;
  end

  assign tile_read_next        = wb_s5_valid && (wb_s5_pixel == 2'd0);
  assign tile_read_next_buffer = wb_s5_buffer;

  // --------------------------------------------------------------------------
  // Stages 6 and 7: transport, neighbour order, row selects and tile read
  // --------------------------------------------------------------------------

  // (16-f)*p + f*q is the sum of p and, for each fraction bit k, 2^k times
  // q or p. Stage 7 selects the rows, stage 8 adds them.
  function automatic logic [4:0][7:0] lerp_rows(input logic [7:0] near, input logic [7:0] far,
                                               input logic [3:0] frac);
    logic [4:0][7:0] rows;
    rows[4] = near;
    for (int k = 0; k < 4; k++) begin
      rows[k] = frac[k] ? far : near;
    end
    return rows;
  endfunction

  function automatic logic [11:0] row_sum(input logic [4:0][7:0] rows);
    logic [11:0] total;
    total = 12'(rows[4]);
    for (int k = 0; k < 4; k++) begin
      total = total + (12'(rows[k]) << k);
    end
    return total;
  endfunction

  function automatic logic [15:0] lerp12(input logic [11:0] near, input logic [11:0] far,
                                         input logic [3:0] frac);
    logic [15:0] total;
    total = 16'(near);
    for (int k = 0; k < 4; k++) begin
      total = total + (16'(frac[k] ? far : near) << k);
    end
    return total;
  endfunction

  logic             wb_s6_valid;
  logic             wb_s6_inside;
  logic [3:0][7:0]  wb_s6_sample;
  logic [3:0]       wb_s6_fu;
  logic [3:0]       wb_s6_fv;
  logic [1:0]       wb_s6_pixel;
  logic             wb_s6_buffer;
  logic [4:0]       wb_s6_stamp;
  logic [7:0]       wb_s6_word;
  logic             wb_s6_tile_read;

  logic             wb_s7_valid;
  logic             wb_s7_inside;
  logic [4:0][7:0]  wb_s7_top;
  logic [4:0][7:0]  wb_s7_bottom;
  logic [3:0]       wb_s7_fu;
  logic [1:0]       wb_s7_pixel;
  logic             wb_s7_buffer;
  logic [4:0]       wb_s7_stamp;
  logic [7:0]       wb_s7_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s6_valid     <= 1'b0;
      wb_s6_tile_read <= 1'b0;
      wb_s7_valid     <= 1'b0;
    end else begin
      wb_s6_valid     <= wb_s5_valid;
      wb_s6_tile_read <= tile_read_next;
      wb_s7_valid     <= wb_s6_valid;
    end
  end

  // Samples leave stage 6 as a, b, c, d: a = F[ui][vi], b = F[ui][vi+1],
  // c = F[ui+1][vi], d = F[ui+1][vi+1]; bank index is {line parity, sample parity}.
  always_ff @(posedge clk) begin
    for (int corner = 0; corner < 4; corner++) begin
      wb_s6_sample[corner] <= wb_s5_sample[wb_s5_parity ^ 2'(corner)];
    end
    wb_s6_inside <= wb_s5_inside;
    wb_s6_fu     <= wb_s5_fu;
    wb_s6_fv     <= wb_s5_fv;
    wb_s6_pixel  <= wb_s5_pixel;
    wb_s6_word   <= wb_s5_word;
    wb_s6_buffer <= wb_s5_buffer;
    wb_s6_stamp  <= wb_s5_stamp;

    wb_s7_top    <= lerp_rows(wb_s6_sample[0], wb_s6_sample[1], wb_s6_fv);
    wb_s7_bottom <= lerp_rows(wb_s6_sample[2], wb_s6_sample[3], wb_s6_fv);
    wb_s7_inside <= wb_s6_inside;
    wb_s7_fu     <= wb_s6_fu;
    wb_s7_pixel  <= wb_s6_pixel;
    wb_s7_word   <= wb_s6_word;
    wb_s7_buffer <= wb_s6_buffer;
    wb_s7_stamp  <= wb_s6_stamp;
  end

  assign tile_read        = wb_s6_tile_read;
  assign tile_read_buffer = wb_s6_buffer;
  assign tile_read_word   = wb_s6_word;

  // --------------------------------------------------------------------------
  // Stages 8 to 10: bilinear interpolation
  // --------------------------------------------------------------------------

  logic             wb_s8_valid;
  logic             wb_s8_inside;
  logic [11:0]      wb_s8_top;
  logic [11:0]      wb_s8_bottom;
  logic [3:0]       wb_s8_fu;
  logic [1:0]       wb_s8_pixel;
  logic             wb_s8_buffer;
  logic [4:0]       wb_s8_stamp;
  logic [7:0]       wb_s8_word;

  logic             wb_s9_valid;
  logic             wb_s9_inside;
  logic [15:0]      wb_s9_total;
  logic [63:0]      wb_s9_old;
  logic [1:0]       wb_s9_pixel;
  logic             wb_s9_buffer;
  logic [4:0]       wb_s9_stamp;
  logic [7:0]       wb_s9_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s8_valid <= 1'b0;
      wb_s9_valid <= 1'b0;
    end else begin
      wb_s8_valid <= wb_s7_valid;
      wb_s9_valid <= wb_s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_s8_top    <= row_sum(wb_s7_top);
    wb_s8_bottom <= row_sum(wb_s7_bottom);
    wb_s8_fu     <= wb_s7_fu;
    wb_s8_inside <= wb_s7_inside;
    wb_s8_pixel  <= wb_s7_pixel;
    wb_s8_word   <= wb_s7_word;
    wb_s8_buffer <= wb_s7_buffer;
    wb_s8_stamp  <= wb_s7_stamp;

    wb_s9_total  <= lerp12(wb_s8_top, wb_s8_bottom, wb_s8_fu);
    wb_s9_inside <= wb_s8_inside;
    wb_s9_pixel  <= wb_s8_pixel;
    wb_s9_word   <= wb_s8_word;
    wb_s9_buffer <= wb_s8_buffer;
    wb_s9_stamp  <= wb_s8_stamp;
  end

  // Old word from the tile buffer: loaded with pixel 0, then shifted so that
  // every pixel finds its own old value in the low 16 bits.
  always_ff @(posedge clk) begin
    if (wb_s8_valid && (wb_s8_pixel == 2'd0)) begin
      wb_s9_old <= tile_capture[wb_s8_buffer];
    end else if (wb_s8_valid) begin
      wb_s9_old <= {16'd0, wb_s9_old[63:16]};
    end
  end

  // --------------------------------------------------------------------------
  // Stages 10 to 14: running average
  // --------------------------------------------------------------------------

  // new = old + floor((I - old + floor(d/2)) / d) with d = count + 1, which
  // equals both the round-half-up rule for count < 15 and the count-15 rule.
  // The quotient is floor(x * ceil(2^16 / d) / 2^16), exact for x < 4096.
  function automatic logic [16:0] reciprocal(input logic [3:0] count);
    logic [16:0] value;
    case (count)
      4'd0:    value = 17'd65536;
      4'd1:    value = 17'd32768;
      4'd2:    value = 17'd21846;
      4'd3:    value = 17'd16384;
      4'd4:    value = 17'd13108;
      4'd5:    value = 17'd10923;
      4'd6:    value = 17'd9363;
      4'd7:    value = 17'd8192;
      4'd8:    value = 17'd7282;
      4'd9:    value = 17'd6554;
      4'd10:   value = 17'd5958;
      4'd11:   value = 17'd5462;
      4'd12:   value = 17'd5042;
      4'd13:   value = 17'd4682;
      4'd14:   value = 17'd4370;
      default: value = 17'd4096;
    endcase
    return value;
  endfunction

  logic [15:0]      old_pixel;
  logic [4:0]       divisor;
  logic             unused_bits;
  logic [17:0]      delta_sum;
  logic             delta_negative;
  logic [11:0]      delta_magnitude;

  assign old_pixel       = wb_s9_old[15:0];
  assign divisor         = 5'(old_pixel[3:0]) + 5'd1;
  // (total + 8) >> 4 is I; adding 16*(floor(d/2) - old) before the shift is exact
  assign delta_sum       = 18'(wb_s9_total) + 18'd8 + 18'({divisor[4:1], 4'd0}) -
                           18'({old_pixel[15:4], 4'd0});
  assign delta_negative  = delta_sum[17];
  assign delta_magnitude = delta_negative ? ~delta_sum[15:4] : delta_sum[15:4];


  logic             wb_s10_valid;
  logic             wb_s10_inside;
  logic             wb_s10_negative;
  logic [11:0]      wb_s10_magnitude;
  logic [16:0]      wb_s10_reciprocal;
  logic [15:0]      wb_s10_old;
  logic [1:0]       wb_s10_pixel;
  logic             wb_s10_buffer;
  logic [4:0]       wb_s10_stamp;
  logic [7:0]       wb_s10_word;

  logic             wb_s11_valid;
  logic             wb_s11_inside;
  logic             wb_s11_negative;
  logic [5:0][18:0] wb_s11_partial;
  logic [15:0]      wb_s11_old;
  logic [1:0]       wb_s11_pixel;
  logic             wb_s11_buffer;
  logic [4:0]       wb_s11_stamp;
  logic [7:0]       wb_s11_word;

  logic [28:0]      product_sum;
  logic [28:0]      product_carry;

  logic             wb_s12_valid;
  logic             wb_s12_inside;
  logic             wb_s12_negative;
  logic [28:0]      wb_s12_sum;
  logic [28:0]      wb_s12_carry;
  logic [15:0]      wb_s12_old;
  logic [1:0]       wb_s12_pixel;
  logic             wb_s12_buffer;
  logic [4:0]       wb_s12_stamp;
  logic [7:0]       wb_s12_word;

  logic [28:0]      product;

  logic             wb_s13_valid;
  logic             wb_s13_inside;
  logic [12:0]      wb_s13_quotient;
  logic [15:0]      wb_s13_old;
  logic [1:0]       wb_s13_pixel;
  logic             wb_s13_buffer;
  logic [4:0]       wb_s13_stamp;
  logic [7:0]       wb_s13_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s10_valid <= 1'b0;
      wb_s11_valid <= 1'b0;
      wb_s12_valid <= 1'b0;
      wb_s13_valid <= 1'b0;
    end else begin
      wb_s10_valid <= wb_s9_valid;
      wb_s11_valid <= wb_s10_valid;
      wb_s12_valid <= wb_s11_valid;
      wb_s13_valid <= wb_s12_valid;
    end
  end

  // Stage 10: difference to the old intensity
  always_ff @(posedge clk) begin
    wb_s10_negative   <= delta_negative;
    wb_s10_magnitude  <= delta_magnitude;
    wb_s10_reciprocal <= reciprocal(old_pixel[3:0]);
    wb_s10_old        <= old_pixel;
    wb_s10_inside     <= wb_s9_inside;
    wb_s10_pixel      <= wb_s9_pixel;
    wb_s10_word       <= wb_s9_word;
    wb_s10_buffer     <= wb_s9_buffer;
    wb_s10_stamp      <= wb_s9_stamp;
  end

  // Stage 11: partial products, two magnitude bits each
  always_ff @(posedge clk) begin
    for (int group = 0; group < 6; group++) begin
      wb_s11_partial[group] <= 19'(wb_s10_magnitude[2*group +: 2]) * 19'(wb_s10_reciprocal);
    end
    wb_s11_negative <= wb_s10_negative;
    wb_s11_old      <= wb_s10_old;
    wb_s11_inside   <= wb_s10_inside;
    wb_s11_pixel    <= wb_s10_pixel;
    wb_s11_word     <= wb_s10_word;
    wb_s11_buffer   <= wb_s10_buffer;
    wb_s11_stamp    <= wb_s10_stamp;
  end

  // Stage 12: partial products reduced to sum and carry
  always_comb begin
    logic [5:0][28:0] rows;
    logic [28:0]      sum_low;
    logic [28:0]      carry_low;
    logic [28:0]      sum_high;
    logic [28:0]      carry_high;
    logic [28:0]      sum_mid;
    logic [28:0]      carry_mid;
    for (int group = 0; group < 6; group++) begin
      rows[group] = 29'(wb_s11_partial[group]) << (2 * group);
    end
    sum_low       = rows[0] ^ rows[1] ^ rows[2];
    carry_low     = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_high      = rows[3] ^ rows[4] ^ rows[5];
    carry_high    = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum_mid       = sum_low ^ carry_low ^ sum_high;
    carry_mid     = ((sum_low & carry_low) | (sum_low & sum_high) | (carry_low & sum_high)) << 1;
    product_sum   = sum_mid ^ carry_mid ^ carry_high;
    product_carry = ((sum_mid & carry_mid) | (sum_mid & carry_high) | (carry_mid & carry_high)) << 1;
  end

  always_ff @(posedge clk) begin
    wb_s12_sum      <= product_sum;
    wb_s12_carry    <= product_carry;
    wb_s12_negative <= wb_s11_negative;
    wb_s12_old      <= wb_s11_old;
    wb_s12_inside   <= wb_s11_inside;
    wb_s12_pixel    <= wb_s11_pixel;
    wb_s12_word     <= wb_s11_word;
    wb_s12_buffer   <= wb_s11_buffer;
    wb_s12_stamp    <= wb_s11_stamp;
  end

  // Stage 13: quotient; a negative difference takes floor(x/d) = ~floor(~x/d)
  assign product = wb_s12_sum + wb_s12_carry;

  always_ff @(posedge clk) begin
    if (wb_s12_negative) begin
      wb_s13_quotient <= ~{1'b0, product[27:16]};
    end else begin
      wb_s13_quotient <= {1'b0, product[27:16]};
    end
    wb_s13_old    <= wb_s12_old;
    wb_s13_inside <= wb_s12_inside;
    wb_s13_pixel  <= wb_s12_pixel;
    wb_s13_word   <= wb_s12_word;
    wb_s13_buffer <= wb_s12_buffer;
    wb_s13_stamp  <= wb_s12_stamp;
  end

  assign tile_write_next        = wb_s13_valid && (wb_s13_pixel == 2'd3);
  assign tile_write_next_buffer = wb_s13_buffer;

  // --------------------------------------------------------------------------
  // Stage 14: new pixel, word merge and tile write
  // --------------------------------------------------------------------------

  logic             wb_s14_write;
  logic [63:0]      wb_s14_data;
  logic [7:0]       wb_s14_word;
  logic             wb_s14_buffer;
  logic [4:0]       wb_s14_stamp;
  logic [4:0]       word_latency;
  logic [12:0]      blended;
  logic [3:0]       count_next;
  logic [15:0]      pixel_value;

  // New pixel; pixels outside the frame keep value and count
  assign blended     = {1'b0, wb_s13_old[15:4]} + wb_s13_quotient;
  assign count_next  = (wb_s13_old[3:0] == 4'd15) ? 4'd15 : wb_s13_old[3:0] + 4'd1;
  assign pixel_value = wb_s13_inside ? {blended[11:0], count_next} : wb_s13_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_s14_write <= 1'b0;
    end else begin
      wb_s14_write <= tile_write_next;
    end
  end

  always_ff @(posedge clk) begin
    // Constant slice per pixel, because Yosys's SystemVerilog front end read
    // the variable part-select on the left as a write of pixel 0 alone.
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (wb_s13_valid && (wb_s13_pixel == pixel[1:0])) begin
        wb_s14_data[16*pixel +: 16] <= pixel_value;
      end
    end
    if (tile_write_next) begin
      wb_s14_word   <= wb_s13_word;
      wb_s14_buffer <= wb_s13_buffer;
      wb_s14_stamp  <= wb_s13_stamp;
    end
  end

  assign tile_write        = wb_s14_write;
  assign tile_write_buffer = wb_s14_buffer;
  assign tile_write_word   = wb_s14_word;
  assign tile_write_data   = wb_s14_data;

  // Issue-to-write latency of the word's first pixel
  assign word_latency = issue_stamp - wb_s14_stamp;

  // Low bits of the rounding sums carry no result
  assign unused_bits = ^{divisor[0], delta_sum[16], delta_sum[3:0], product[28],
                         product[15:0], blended[12]};

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      latency_max <= 5'd0;
    end else if (wb_s14_write && (word_latency > latency_max)) begin
      latency_max <= word_latency;
    end
  end

endmodule
