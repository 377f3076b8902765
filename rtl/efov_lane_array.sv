// ============================================================================
// efov_lane_array.sv
// SAD lanes, control pipeline and result scan chain
// ============================================================================

module efov_lane_array #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              search_cancel,

  // lane feed
  input  logic              feed_valid,
  input  logic              feed_corr,
  input  logic              feed_first,
  input  logic              feed_last,
  input  logic [4:0]        feed_pass,
  input  logic [5:0]        feed_patch,
  input  logic [247:0]      feed_win_a,
  input  logic [247:0]      feed_win_b,
  input  logic [127:0]      feed_patch_row,

  // four candidates a cycle, in offset index order
  output logic              scan_valid,
  output logic [7:0]        scan_index,
  output logic [5:0]        scan_patch,
  output logic              scan_patch_first,
  output logic              scan_patch_last,
  output logic [3:0][15:0]  scan_sad
);

  localparam int PASSES = 256 / LANES;
  localparam int GROUPS = LANES / 4;

  logic                   gclk;

  logic [3:1]             ctl_valid;
  logic [3:1]             ctl_first;
  logic [3:1]             ctl_last;
  logic [3:1][4:0]        ctl_pass;
  logic [3:1][5:0]        ctl_patch;

  logic                   done_valid;
  logic [4:0]             done_pass;
  logic [5:0]             done_patch;

  logic [LANES-1:0][15:0] lane_sad;
  logic [LANES-1:0][15:0] chain;

  logic                   scan_active;
  logic [2:0]             scan_group;
  logic [4:0]             scan_pass;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || feed_valid || (|ctl_valid) || done_valid || scan_active),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Control pipeline beside the lane stages
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst || search_cancel) begin
      ctl_valid  <= 3'b000;
      done_valid <= 1'b0;
    end else begin
      ctl_valid[1] <= feed_valid && !feed_corr;
      ctl_valid[2] <= ctl_valid[1];
      ctl_valid[3] <= ctl_valid[2];
      done_valid   <= ctl_valid[3] && ctl_last[3];
    end
  end

  always_ff @(posedge gclk) begin
    ctl_first[1] <= feed_first;
    ctl_last[1]  <= feed_last;
    ctl_pass[1]  <= feed_pass;
    ctl_patch[1] <= feed_patch;
    for (int s = 2; s <= 3; s++) begin
      ctl_first[s] <= ctl_first[s-1];
      ctl_last[s]  <= ctl_last[s-1];
      ctl_pass[s]  <= ctl_pass[s-1];
      ctl_patch[s] <= ctl_patch[s-1];
    end
    done_pass  <= ctl_pass[3];
    done_patch <= ctl_patch[3];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [127:0] window;

    if (LANES == 32) begin : g_pair
      if (l < 16) begin : g_upper
        assign window = feed_win_a[8*l +: 128];
      end else begin : g_lower
        assign window = feed_win_b[8*(l-16) +: 128];
      end
    end else begin : g_single
      assign window = feed_win_a[8*l +: 128];
    end

    efov_sad_lane u_lane (
      .clk       (gclk),
      .patch_row (feed_patch_row),
      .window    (window),
      .acc_valid (ctl_valid[3]),
      .acc_first (ctl_first[3]),
      .sad       (lane_sad[l])
    );
  end

  // ==========================================================================
  // Result scan chain
  // ==========================================================================

  // Pass sums are copied out when the pass ends and shifted out four at a
  // time, LANES / 4 cycles, well inside the 16 cycles of the next pass.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (done_valid) begin
        chain[l] <= lane_sad[l];
      end else if (l + 4 < LANES) begin
        chain[l] <= chain[l+4];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || search_cancel) begin
      scan_active <= 1'b0;
      scan_group  <= 3'd0;
    end else if (done_valid) begin
      scan_active <= 1'b1;
      scan_group  <= 3'd0;
    end else if (scan_active) begin
      scan_group <= scan_group + 3'd1;
      if (scan_group == 3'(GROUPS - 1)) begin
        scan_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (done_valid) begin
      scan_pass  <= done_pass;
      scan_patch <= done_patch;
    end
  end

  assign scan_valid       = scan_active;
  assign scan_index       = 8'(scan_pass * LANES) + {3'd0, scan_group, 2'd0};
  assign scan_patch_first = (scan_pass == 5'd0) && (scan_group == 3'd0);
  assign scan_patch_last  = (scan_pass == 5'(PASSES - 1)) && (scan_group == 3'(GROUPS - 1));

  for (genvar c = 0; c < 4; c++) begin : g_scan
    assign scan_sad[c] = chain[c];
  end

endmodule
