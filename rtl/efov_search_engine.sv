// ============================================================================
// efov_search_engine.sv
// Search, best match and correlation around the frame store
// ============================================================================

module efov_search_engine #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  // sequencer
  input  logic              search_start,
  input  logic              search_cancel,
  output logic              search_done,
  output logic              search_busy,
  input  logic              corr_start,
  output logic              corr_done,
  output logic              corr_busy,

  // writer stall
  input  logic              wr_next,

  // frame store reads
  output logic [3:0]        search_cur_re,
  output logic [3:0][7:0]   search_cur_addr,
  output logic [3:0]        search_prev_re,
  output logic [3:0][7:0]   search_prev_addr,
  input  logic [3:0][255:0] cur_word,
  input  logic [3:0][255:0] prev_word,

  // per patch best match
  output logic              best_valid,
  output logic [5:0]        best_patch,
  output logic [7:0]        best_index,
  output logic [15:0]       best_sad,

  // correlation records
  output logic              corr_valid,
  output logic [5:0]        corr_patch,
  output logic [4:0]        corr_dy,
  output logic [4:0]        corr_dx,
  output logic [15:0]       corr_sp,
  output logic [15:0]       corr_sq,
  output logic [23:0]       corr_spp,
  output logic [23:0]       corr_sqq,
  output logic [23:0]       corr_spq
);

  logic              corr_req_valid;
  logic [5:0]        corr_req_patch;
  logic [3:0]        corr_req_row;
  logic [3:0]        corr_req_dy;
  logic [3:0]        corr_req_dx;

  logic              rd_valid;
  logic              rd_corr;
  logic              rd_half;
  logic              rd_line_odd;
  logic              rd_prev_odd;
  logic              rd_dx_half;
  logic              rd_first;
  logic              rd_last;
  logic [4:0]        rd_pass;
  logic [5:0]        rd_patch;
  logic [3:0]        rd_shift;

  logic              feed_valid;
  logic              feed_corr;
  logic              feed_first;
  logic              feed_last;
  logic [4:0]        feed_pass;
  logic [5:0]        feed_patch;
  logic [3:0]        feed_shift;
  logic [247:0]      feed_win_a;
  logic [247:0]      feed_win_b;
  logic [127:0]      feed_patch_row;

  logic              scan_valid;
  logic [7:0]        scan_index;
  logic [5:0]        scan_patch;
  logic              scan_patch_first;
  logic              scan_patch_last;
  logic [3:0][15:0]  scan_sad;

  logic              store_pop;
  logic [7:0]        store_head;

  efov_search_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .search_start     (search_start),
    .search_cancel    (search_cancel),
    .search_busy      (search_busy),
    .wr_next          (wr_next),
    .corr_req_valid   (corr_req_valid),
    .corr_req_patch   (corr_req_patch),
    .corr_req_row     (corr_req_row),
    .corr_req_dy      (corr_req_dy),
    .corr_req_dx      (corr_req_dx),
    .search_cur_re    (search_cur_re),
    .search_cur_addr  (search_cur_addr),
    .search_prev_re   (search_prev_re),
    .search_prev_addr (search_prev_addr),
    .rd_valid         (rd_valid),
    .rd_corr          (rd_corr),
    .rd_half          (rd_half),
    .rd_line_odd      (rd_line_odd),
    .rd_prev_odd      (rd_prev_odd),
    .rd_dx_half       (rd_dx_half),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_pass          (rd_pass),
    .rd_patch         (rd_patch),
    .rd_shift         (rd_shift)
  );

  efov_search_xfer #(
    .LANES (LANES)
  ) u_xfer (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .rd_valid       (rd_valid),
    .rd_corr        (rd_corr),
    .rd_half        (rd_half),
    .rd_line_odd    (rd_line_odd),
    .rd_prev_odd    (rd_prev_odd),
    .rd_dx_half     (rd_dx_half),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_pass        (rd_pass),
    .rd_patch       (rd_patch),
    .rd_shift       (rd_shift),
    .cur_word       (cur_word),
    .prev_word      (prev_word),
    .feed_valid     (feed_valid),
    .feed_corr      (feed_corr),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_pass      (feed_pass),
    .feed_patch     (feed_patch),
    .feed_shift     (feed_shift),
    .feed_win_a     (feed_win_a),
    .feed_win_b     (feed_win_b),
    .feed_patch_row (feed_patch_row)
  );

  efov_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .search_cancel    (search_cancel),
    .feed_valid       (feed_valid),
    .feed_corr        (feed_corr),
    .feed_first       (feed_first),
    .feed_last        (feed_last),
    .feed_pass        (feed_pass),
    .feed_patch       (feed_patch),
    .feed_win_a       (feed_win_a),
    .feed_win_b       (feed_win_b),
    .feed_patch_row   (feed_patch_row),
    .scan_valid       (scan_valid),
    .scan_index       (scan_index),
    .scan_patch       (scan_patch),
    .scan_patch_first (scan_patch_first),
    .scan_patch_last  (scan_patch_last),
    .scan_sad         (scan_sad)
  );

  efov_best_match u_best (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .search_cancel    (search_cancel),
    .scan_valid       (scan_valid),
    .scan_index       (scan_index),
    .scan_patch       (scan_patch),
    .scan_patch_first (scan_patch_first),
    .scan_patch_last  (scan_patch_last),
    .scan_sad         (scan_sad),
    .best_valid       (best_valid),
    .best_patch       (best_patch),
    .best_index       (best_index),
    .best_sad         (best_sad),
    .search_done      (search_done),
    .store_pop        (store_pop),
    .store_head       (store_head)
  );

  efov_correlation u_corr (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .corr_start     (corr_start),
    .corr_done      (corr_done),
    .corr_busy      (corr_busy),
    .store_head     (store_head),
    .store_pop      (store_pop),
    .corr_req_valid (corr_req_valid),
    .corr_req_patch (corr_req_patch),
    .corr_req_row   (corr_req_row),
    .corr_req_dy    (corr_req_dy),
    .corr_req_dx    (corr_req_dx),
    .feed_valid     (feed_valid),
    .feed_corr      (feed_corr),
    .feed_first     (feed_first),
    .feed_last      (feed_last),
    .feed_pass      (feed_pass[3:0]),
    .feed_patch     (feed_patch),
    .feed_shift     (feed_shift),
    .feed_win_a     (feed_win_a),
    .feed_patch_row (feed_patch_row),
    .corr_valid     (corr_valid),
    .corr_patch     (corr_patch),
    .corr_dy        (corr_dy),
    .corr_dx        (corr_dx),
    .corr_sp        (corr_sp),
    .corr_sq        (corr_sq),
    .corr_spp       (corr_spp),
    .corr_sqq       (corr_sqq),
    .corr_spq       (corr_spq)
  );

endmodule
