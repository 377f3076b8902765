// ============================================================================
// efov_correlation.sv
// Patch and best match sums for the normalizer
// ============================================================================

module efov_correlation (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // sequencer
  input  logic         corr_start,
  output logic         corr_done,
  output logic         corr_busy,

  // offset store
  input  logic [7:0]   store_head,
  output logic         store_pop,

  // row reads through the search controller
  output logic         corr_req_valid,
  output logic [5:0]   corr_req_patch,
  output logic [3:0]   corr_req_row,
  output logic [3:0]   corr_req_dy,
  output logic [3:0]   corr_req_dx,

  // rows from the transport
  input  logic         feed_valid,
  input  logic         feed_corr,
  input  logic         feed_first,
  input  logic         feed_last,
  input  logic [3:0]   feed_pass,
  input  logic [5:0]   feed_patch,
  input  logic [3:0]   feed_shift,
  input  logic [247:0] feed_win_a,
  input  logic [127:0] feed_patch_row,

  // records
  output logic         corr_valid,
  output logic [5:0]   corr_patch,
  output logic [4:0]   corr_dy,
  output logic [4:0]   corr_dx,
  output logic [15:0]  corr_sp,
  output logic [15:0]  corr_sq,
  output logic [23:0]  corr_spp,
  output logic [23:0]  corr_sqq,
  output logic [23:0]  corr_spq
);

  logic              gclk;

  logic              busy;
  logic              issue_phase;
  logic [5:0]        issue_patch;
  logic [3:0]        issue_row;

  logic              row_load;
  logic [247:0]      shift_stage [5];
  logic [127:0]      q_shifted;

  logic              row_valid;
  logic              row_second;
  logic              row_first;
  logic              row_last;
  logic [5:0]        row_patch;
  logic [3:0]        row_dy;
  logic [3:0]        row_dx;
  logic [127:0]      row_p;
  logic [127:0]      row_q;

  logic [63:0]       half_p;
  logic [63:0]       half_q;
  logic              half_first;
  logic              half_last;

  logic              prod_valid;
  logic              prod_first;
  logic              prod_last;
  logic [7:0][15:0]  prod_pq;
  logic [7:0][15:0]  prod_pp;
  logic [7:0][15:0]  prod_qq;
  logic [10:0]       prod_sp;
  logic [10:0]       prod_sq;

  logic              sum_valid;
  logic              sum_first;
  logic              sum_last;
  logic [18:0]       sum_pq;
  logic [18:0]       sum_pp;
  logic [18:0]       sum_qq;
  logic [10:0]       sum_sp;
  logic [10:0]       sum_sq;

  logic [10:0]       half_sp;
  logic [10:0]       half_sq;
  logic [18:0]       add_pq;
  logic [18:0]       add_pp;
  logic [18:0]       add_qq;

  logic [2:0][5:0]   tag_patch;
  logic [2:0][3:0]   tag_dy;
  logic [2:0][3:0]   tag_dx;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || corr_start || busy || feed_valid || row_valid || row_second || prod_valid
              || sum_valid || corr_valid || corr_done),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Row reads, one every other cycle
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst) begin
      busy        <= 1'b0;
      issue_phase <= 1'b0;
      issue_patch <= 6'd0;
      issue_row   <= 4'd0;
    end else if (corr_start) begin
      busy        <= 1'b1;
      issue_phase <= 1'b0;
      issue_patch <= 6'd0;
      issue_row   <= 4'd0;
    end else if (busy) begin
      issue_phase <= !issue_phase;
      if (!issue_phase) begin
        issue_row <= issue_row + 4'd1;
        if (issue_row == 4'd15) begin
          issue_patch <= issue_patch + 6'd1;
          if (issue_patch == 6'd63) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  assign corr_busy      = busy;
  assign corr_req_valid = busy && !issue_phase;
  assign corr_req_patch = issue_patch;
  assign corr_req_row   = issue_row;
  assign corr_req_dy    = store_head[7:4];
  assign corr_req_dx    = store_head[3:0];
  assign store_pop      = corr_req_valid && (issue_row == 4'd15);

  // ==========================================================================
  // Best match row alignment
  // ==========================================================================

  assign row_load = feed_valid && feed_corr;

  // Window byte dx + 8 + c is sample c of the best match row
  always_comb begin
    shift_stage[0] = feed_win_a;
    for (int s = 0; s < 4; s++) begin
      if (feed_shift[s]) begin
        shift_stage[s+1] = shift_stage[s] >> (8 * (1 << s));
      end else begin
        shift_stage[s+1] = shift_stage[s];
      end
    end
    q_shifted = shift_stage[4][127:0];
  end

  always_ff @(posedge gclk) begin
    if (row_load) begin
      row_p     <= feed_patch_row;
      row_q     <= q_shifted;
      row_first <= feed_first;
      row_last  <= feed_last;
      row_patch <= feed_patch;
      row_dy    <= feed_pass;
      row_dx    <= feed_shift;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_valid  <= 1'b0;
      row_second <= 1'b0;
    end else begin
      row_valid  <= row_load;
      row_second <= row_valid;
    end
  end

  // ==========================================================================
  // Products, half a row a cycle
  // ==========================================================================

  assign half_p     = row_second ? row_p[127:64] : row_p[63:0];
  assign half_q     = row_second ? row_q[127:64] : row_q[63:0];
  assign half_first = row_valid && row_first;
  assign half_last  = row_second && row_last;

  always_comb begin
    half_sp = 11'd0;
    half_sq = 11'd0;
    for (int k = 0; k < 8; k++) begin
      half_sp = half_sp + 11'(half_p[8*k +: 8]);
      half_sq = half_sq + 11'(half_q[8*k +: 8]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      prod_pq[k] <= 16'(half_p[8*k +: 8]) * 16'(half_q[8*k +: 8]);
      prod_pp[k] <= 16'(half_p[8*k +: 8]) * 16'(half_p[8*k +: 8]);
      prod_qq[k] <= 16'(half_q[8*k +: 8]) * 16'(half_q[8*k +: 8]);
    end
    prod_sp    <= half_sp;
    prod_sq    <= half_sq;
    prod_first <= half_first;
    prod_last  <= half_last;
  end

  // ==========================================================================
  // Half row sums
  // ==========================================================================

  always_comb begin
    add_pq = 19'd0;
    add_pp = 19'd0;
    add_qq = 19'd0;
    for (int k = 0; k < 8; k++) begin
      add_pq = add_pq + 19'(prod_pq[k]);
      add_pp = add_pp + 19'(prod_pp[k]);
      add_qq = add_qq + 19'(prod_qq[k]);
    end
  end

  always_ff @(posedge gclk) begin
    sum_pq    <= add_pq;
    sum_pp    <= add_pp;
    sum_qq    <= add_qq;
    sum_sp    <= prod_sp;
    sum_sq    <= prod_sq;
    sum_first <= prod_first;
    sum_last  <= prod_last;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      prod_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      prod_valid <= row_valid || row_second;
      sum_valid  <= prod_valid;
    end
  end

  // ==========================================================================
  // Patch accumulators
  // ==========================================================================

  // The sums hold for one cycle after the last half row, which is when the
  // record is presented, because the next patch starts two cycles later.
  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      if (sum_first) begin
        corr_sp  <= 16'(sum_sp);
        corr_sq  <= 16'(sum_sq);
        corr_spp <= 24'(sum_pp);
        corr_sqq <= 24'(sum_qq);
        corr_spq <= 24'(sum_pq);
      end else begin
        corr_sp  <= corr_sp + 16'(sum_sp);
        corr_sq  <= corr_sq + 16'(sum_sq);
        corr_spp <= corr_spp + 24'(sum_pp);
        corr_sqq <= corr_sqq + 24'(sum_qq);
        corr_spq <= corr_spq + 24'(sum_pq);
      end
    end
  end

  // Patch and offset tags follow the half rows down the pipeline
  always_ff @(posedge gclk) begin
    tag_patch[0] <= row_patch;
    tag_dy[0]    <= row_dy;
    tag_dx[0]    <= row_dx;
    for (int s = 1; s < 3; s++) begin
      tag_patch[s] <= tag_patch[s-1];
      tag_dy[s]    <= tag_dy[s-1];
      tag_dx[s]    <= tag_dx[s-1];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_done  <= 1'b0;
    end else begin
      corr_valid <= sum_valid && sum_last;
      corr_done  <= corr_valid && (corr_patch == 6'd63);
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid && sum_last) begin
      corr_patch <= tag_patch[2];
      corr_dy    <= 5'(tag_dy[2]) - 5'd8;
      corr_dx    <= 5'(tag_dx[2]) - 5'd8;
    end
  end

endmodule
