// ============================================================================
// efov_search_xfer.sv
// Window and patch row transport from the hubs
// ============================================================================

module efov_search_xfer #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  // read tags from the search controller
  input  logic              rd_valid,
  input  logic              rd_corr,
  input  logic              rd_half,
  input  logic              rd_line_odd,
  input  logic              rd_prev_odd,
  input  logic              rd_dx_half,
  input  logic              rd_first,
  input  logic              rd_last,
  input  logic [4:0]        rd_pass,
  input  logic [5:0]        rd_patch,
  input  logic [3:0]        rd_shift,

  // frame store read data
  input  logic [3:0][255:0] cur_word,
  input  logic [3:0][255:0] prev_word,

  // lane feed
  output logic              feed_valid,
  output logic              feed_corr,
  output logic              feed_first,
  output logic              feed_last,
  output logic [4:0]        feed_pass,
  output logic [5:0]        feed_patch,
  output logic [3:0]        feed_shift,
  output logic [247:0]      feed_win_a,
  output logic [247:0]      feed_win_b,
  output logic [127:0]      feed_patch_row
);

  localparam int TAG_WIDTH = 1 + 1 + 1 + 1 + 1 + 1 + 1 + 5 + 6 + 4;

  logic                 gclk;

  logic [TAG_WIDTH-1:0] tag_issue;
  logic [TAG_WIDTH-1:0] tag_macro;
  logic [TAG_WIDTH-1:0] tag_capture;
  logic                 valid_macro;
  logic                 valid_capture;

  logic [1:0][247:0]    line_window;
  logic [127:0]         patch_row;

  logic                 hub_valid;
  logic [TAG_WIDTH-1:0] hub_tag;
  logic [247:0]         hub_win_even;
  logic [247:0]         hub_win_odd;
  logic [127:0]         hub_patch_row;

  logic                 hub_line_odd;
  logic [247:0]         line_a;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || rd_valid || valid_macro || valid_capture || hub_valid || feed_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Tag delay to the capture registers
  // ==========================================================================

  assign tag_issue = {rd_corr, rd_half, rd_line_odd, rd_prev_odd, rd_dx_half,
                      rd_first, rd_last, rd_pass, rd_patch, rd_shift};

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_macro   <= 1'b0;
      valid_capture <= 1'b0;
      hub_valid     <= 1'b0;
      feed_valid    <= 1'b0;
    end else begin
      valid_macro   <= rd_valid;
      valid_capture <= valid_macro;
      hub_valid     <= valid_capture;
      feed_valid    <= hub_valid;
    end
  end

  always_ff @(posedge gclk) begin
    tag_macro   <= tag_issue;
    tag_capture <= tag_macro;
  end

  // ==========================================================================
  // Hub selects
  // ==========================================================================

  // The half and line selects are decoded from tag_macro at the edge that
  // loads tag_capture, into one-hot registers repeated for every four bytes
  // that they steer, so the hub multiplexers see short register nets.
  // patch_pick[g][q] takes half q[0] of the previous line of parity q[1].
  localparam int WINDOW_GROUPS = 8;
  localparam int PATCH_GROUPS  = 4;

  logic                          macro_half;
  logic                          macro_prev_odd;
  logic [1:0][WINDOW_GROUPS-1:0] window_low;
  logic [1:0][WINDOW_GROUPS-1:0] window_high;
  logic [PATCH_GROUPS-1:0][3:0]  patch_pick;

  assign macro_half     = tag_macro[TAG_WIDTH-2];
  assign macro_prev_odd = tag_macro[TAG_WIDTH-4];

  always_ff @(posedge gclk) begin
    window_low  <= {(2 * WINDOW_GROUPS){!macro_half}};
    window_high <= {(2 * WINDOW_GROUPS){macro_half}};
    for (int g = 0; g < PATCH_GROUPS; g++) begin
      for (int q = 0; q < 4; q++) begin
        patch_pick[g][q] <= ({macro_prev_odd, macro_half} == q[1:0]);
      end
    end
  end

  // ==========================================================================
  // Hub stage: half select and sample interleave
  // ==========================================================================

  // A window row is samples 32 j .. 32 j + 30 of one line, which is one half
  // of the even and odd words of that line.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 31; w++) begin
        line_window[h][8*w +: 8] =
            ({8{window_low[h][w/4]}}  & cur_word[2*h + w%2][8*(w/2) +: 8])
          | ({8{window_high[h][w/4]}} & cur_word[2*h + w%2][128 + 8*(w/2) +: 8]);
      end
    end
  end

  // Patch row is samples 32 j + 8 .. 32 j + 23 of the previous frame line
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      patch_row[8*c +: 8] = 8'd0;
      for (int q = 0; q < 4; q++) begin
        patch_row[8*c +: 8] = patch_row[8*c +: 8]
          | ({8{patch_pick[c/4][q]}} & prev_word[2*(q/2) + c%2][128*(q%2) + 8*(4 + c/2) +: 8]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    hub_tag       <= tag_capture;
    hub_win_even  <= line_window[0];
    hub_win_odd   <= line_window[1];
    hub_patch_row <= patch_row;
  end

  // ==========================================================================
  // Feed stage: line order and lane half
  // ==========================================================================

  assign hub_line_odd = hub_tag[TAG_WIDTH-3];

  assign line_a = hub_line_odd ? hub_win_odd : hub_win_even;

  always_ff @(posedge gclk) begin
    {feed_corr, feed_first, feed_last, feed_pass, feed_patch, feed_shift}
      <= {hub_tag[TAG_WIDTH-1], hub_tag[16:0]};
    feed_patch_row <= hub_patch_row;
  end

  // With eight lanes the second half of the offsets reads the window eight
  // samples further on, so every lane keeps a fixed slice.
  if (LANES == 8) begin : g_shift_half
    always_ff @(posedge gclk) begin
      if (hub_tag[TAG_WIDTH-5]) begin
        feed_win_a <= {64'd0, line_a[247:64]};
      end else begin
        feed_win_a <= line_a;
      end
    end
  end else begin : g_no_shift
    always_ff @(posedge gclk) begin
      feed_win_a <= line_a;
    end
  end

  if (LANES == 32) begin : g_two_lines
    always_ff @(posedge gclk) begin
      feed_win_b <= hub_line_odd ? hub_win_even : hub_win_odd;
    end
  end else begin : g_one_line
    assign feed_win_b = 248'd0;
  end

endmodule
