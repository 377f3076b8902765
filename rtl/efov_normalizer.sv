// ============================================================================
// efov_normalizer.sv
// Pearson coefficient pipeline, one record a cycle
// ============================================================================

module efov_normalizer (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic               corr_valid,
  input  logic [5:0]         corr_patch,
  input  logic signed [4:0]  corr_dy,
  input  logic signed [4:0]  corr_dx,
  input  logic [15:0]        corr_sp,
  input  logic [15:0]        corr_sq,
  input  logic [23:0]        corr_spp,
  input  logic [23:0]        corr_sqq,
  input  logic [23:0]        corr_spq,

  output logic               norm_valid,
  output logic [5:0]         norm_patch,
  output logic signed [4:0]  norm_dy,
  output logic signed [4:0]  norm_dx,
  output logic               norm_flat,
  output logic signed [15:0] norm_coef
);

  localparam int TAG_WIDTH       = 16;
  localparam int SQRT_SIDE_WIDTH = TAG_WIDTH + 32;
  localparam int DIV_SIDE_WIDTH  = TAG_WIDTH + 2;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic pipe_busy;

  efov_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rst | corr_valid | pipe_busy),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // Every sum bit feeds some forty partial-product gates, so the sums are
  // registered here first. These are the registers to clone in layout.
  logic                 in_stage_valid;
  logic [TAG_WIDTH-1:0] in_stage_tag;
  logic [15:0]          in_stage_sp;
  logic [15:0]          in_stage_sq;
  logic [21:0]          in_stage_spp;
  logic [21:0]          in_stage_sqq;
  logic [22:0]          in_stage_spq;

  always_ff @(posedge gclk) begin
    in_stage_tag <= {corr_patch, corr_dy, corr_dx};
    in_stage_sp  <= corr_sp;
    in_stage_sq  <= corr_sq;
    in_stage_spp <= corr_spp[21:0];
    in_stage_sqq <= corr_sqq[21:0];
    in_stage_spq <= corr_spq[22:0];
  end

  // ---------------------------------------------------------------------------
  // Sum products
  // ---------------------------------------------------------------------------

  // Each 16 x 16 square or product is split into two 16 x 8 halves. Only
  // the low bits are kept: var fits 30 bits and num 31 bits signed.
  logic                 mul_stage1_valid;
  logic [TAG_WIDTH-1:0] mul_stage1_tag;
  logic [22:0]          mul_stage1_spq;
  logic [21:0]          mul_stage1_spp;
  logic [21:0]          mul_stage1_sqq;
  logic [23:0]          mul_stage1_pq_low;
  logic [22:0]          mul_stage1_pq_high;
  logic [23:0]          mul_stage1_pp_low;
  logic [21:0]          mul_stage1_pp_high;
  logic [23:0]          mul_stage1_qq_low;
  logic [21:0]          mul_stage1_qq_high;

  logic [23:0] pq_high_full;
  logic [23:0] pp_high_full;
  logic [23:0] qq_high_full;

  assign pq_high_full = in_stage_sp * in_stage_sq[15:8];
  assign pp_high_full = in_stage_sp * in_stage_sp[15:8];
  assign qq_high_full = in_stage_sq * in_stage_sq[15:8];

  always_ff @(posedge gclk) begin
    mul_stage1_tag     <= in_stage_tag;
    mul_stage1_spq     <= in_stage_spq;
    mul_stage1_spp     <= in_stage_spp;
    mul_stage1_sqq     <= in_stage_sqq;
    mul_stage1_pq_low  <= in_stage_sp * in_stage_sq[7:0];
    mul_stage1_pq_high <= pq_high_full[22:0];
    mul_stage1_pp_low  <= in_stage_sp * in_stage_sp[7:0];
    mul_stage1_pp_high <= pp_high_full[21:0];
    mul_stage1_qq_low  <= in_stage_sq * in_stage_sq[7:0];
    mul_stage1_qq_high <= qq_high_full[21:0];
  end

  // ---------------------------------------------------------------------------
  // Numerator and variances
  // ---------------------------------------------------------------------------

  logic                 mul_stage2_valid;
  logic [TAG_WIDTH-1:0] mul_stage2_tag;
  logic signed [30:0]   mul_stage2_num;
  logic [29:0]          mul_stage2_var_p;
  logic [29:0]          mul_stage2_var_q;

  always_ff @(posedge gclk) begin
    mul_stage2_tag   <= mul_stage1_tag;
    mul_stage2_num   <= {mul_stage1_spq, 8'd0} - 31'(mul_stage1_pq_low) - {mul_stage1_pq_high, 8'd0};
    mul_stage2_var_p <= {mul_stage1_spp, 8'd0} - 30'(mul_stage1_pp_low) - {mul_stage1_pp_high, 8'd0};
    mul_stage2_var_q <= {mul_stage1_sqq, 8'd0} - 30'(mul_stage1_qq_low) - {mul_stage1_qq_high, 8'd0};
  end

  // ---------------------------------------------------------------------------
  // Variance product
  // ---------------------------------------------------------------------------

  // varP x varQ as four 30 x 8 partial products, summed in the next stage.
  logic                 mul_stage3_valid;
  logic [TAG_WIDTH-1:0] mul_stage3_tag;
  logic signed [30:0]   mul_stage3_num;
  logic                 mul_stage3_flat;
  logic [37:0]          mul_stage3_part0;
  logic [37:0]          mul_stage3_part1;
  logic [37:0]          mul_stage3_part2;
  logic [35:0]          mul_stage3_part3;

  always_ff @(posedge gclk) begin
    mul_stage3_tag   <= mul_stage2_tag;
    mul_stage3_num   <= mul_stage2_num;
    mul_stage3_flat  <= (mul_stage2_var_p == 30'd0) | (mul_stage2_var_q == 30'd0);
    mul_stage3_part0 <= mul_stage2_var_p * mul_stage2_var_q[7:0];
    mul_stage3_part1 <= mul_stage2_var_p * mul_stage2_var_q[15:8];
    mul_stage3_part2 <= mul_stage2_var_p * mul_stage2_var_q[23:16];
    mul_stage3_part3 <= mul_stage2_var_p * mul_stage2_var_q[29:24];
  end

  logic                 mul_stage4_valid;
  logic [TAG_WIDTH-1:0] mul_stage4_tag;
  logic signed [30:0]   mul_stage4_num;
  logic                 mul_stage4_flat;
  logic [59:0]          mul_stage4_product;

  always_ff @(posedge gclk) begin
    mul_stage4_tag     <= mul_stage3_tag;
    mul_stage4_num     <= mul_stage3_num;
    mul_stage4_flat    <= mul_stage3_flat;
    mul_stage4_product <= 60'(mul_stage3_part0) + 60'({mul_stage3_part1, 8'd0})
                        + 60'({mul_stage3_part2, 16'd0}) + 60'({mul_stage3_part3, 24'd0});
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_stage_valid   <= 1'b0;
      mul_stage1_valid <= 1'b0;
      mul_stage2_valid <= 1'b0;
      mul_stage3_valid <= 1'b0;
      mul_stage4_valid <= 1'b0;
    end else begin
      in_stage_valid   <= corr_valid;
      mul_stage1_valid <= in_stage_valid;
      mul_stage2_valid <= mul_stage1_valid;
      mul_stage3_valid <= mul_stage2_valid;
      mul_stage4_valid <= mul_stage3_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Square root
  // ---------------------------------------------------------------------------

  // Fifteen stages of two root bits each. The side word carries
  // {flat, num, tag} alongside.

  logic                       sqrt_stage1_valid;
  logic [1:0]                 sqrt_stage1_root;
  logic [2:0]                 sqrt_stage1_rem;
  logic [55:0]                sqrt_stage1_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage1_side;

  logic                       sqrt_stage2_valid;
  logic [3:0]                 sqrt_stage2_root;
  logic [4:0]                 sqrt_stage2_rem;
  logic [51:0]                sqrt_stage2_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage2_side;

  logic                       sqrt_stage3_valid;
  logic [5:0]                 sqrt_stage3_root;
  logic [6:0]                 sqrt_stage3_rem;
  logic [47:0]                sqrt_stage3_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage3_side;

  logic                       sqrt_stage4_valid;
  logic [7:0]                 sqrt_stage4_root;
  logic [8:0]                 sqrt_stage4_rem;
  logic [43:0]                sqrt_stage4_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage4_side;

  logic                       sqrt_stage5_valid;
  logic [9:0]                 sqrt_stage5_root;
  logic [10:0]                sqrt_stage5_rem;
  logic [39:0]                sqrt_stage5_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage5_side;

  logic                       sqrt_stage6_valid;
  logic [11:0]                sqrt_stage6_root;
  logic [12:0]                sqrt_stage6_rem;
  logic [35:0]                sqrt_stage6_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage6_side;

  logic                       sqrt_stage7_valid;
  logic [13:0]                sqrt_stage7_root;
  logic [14:0]                sqrt_stage7_rem;
  logic [31:0]                sqrt_stage7_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage7_side;

  logic                       sqrt_stage8_valid;
  logic [15:0]                sqrt_stage8_root;
  logic [16:0]                sqrt_stage8_rem;
  logic [27:0]                sqrt_stage8_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage8_side;

  logic                       sqrt_stage9_valid;
  logic [17:0]                sqrt_stage9_root;
  logic [18:0]                sqrt_stage9_rem;
  logic [23:0]                sqrt_stage9_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage9_side;

  logic                       sqrt_stage10_valid;
  logic [19:0]                sqrt_stage10_root;
  logic [20:0]                sqrt_stage10_rem;
  logic [19:0]                sqrt_stage10_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage10_side;

  logic                       sqrt_stage11_valid;
  logic [21:0]                sqrt_stage11_root;
  logic [22:0]                sqrt_stage11_rem;
  logic [15:0]                sqrt_stage11_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage11_side;

  logic                       sqrt_stage12_valid;
  logic [23:0]                sqrt_stage12_root;
  logic [24:0]                sqrt_stage12_rem;
  logic [11:0]                sqrt_stage12_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage12_side;

  logic                       sqrt_stage13_valid;
  logic [25:0]                sqrt_stage13_root;
  logic [26:0]                sqrt_stage13_rem;
  logic [7:0]                 sqrt_stage13_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage13_side;

  logic                       sqrt_stage14_valid;
  logic [27:0]                sqrt_stage14_root;
  logic [28:0]                sqrt_stage14_rem;
  logic [3:0]                 sqrt_stage14_bits;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage14_side;

  logic                       sqrt_stage15_valid;
  logic [29:0]                sqrt_stage15_root;
  logic [SQRT_SIDE_WIDTH-1:0] sqrt_stage15_side;

  efov_isqrt_stage #(
    .STAGE      (1),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage1 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (mul_stage4_valid),
    .root_in  (1'b0),
    .rem_in   (1'b0),
    .bits_in  (mul_stage4_product),
    .side_in  ({mul_stage4_flat, mul_stage4_num, mul_stage4_tag}),
    .valid    (sqrt_stage1_valid),
    .root     (sqrt_stage1_root),
    .rem      (sqrt_stage1_rem),
    .bits     (sqrt_stage1_bits),
    .side     (sqrt_stage1_side)
  );

  efov_isqrt_stage #(
    .STAGE      (2),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage2 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage1_valid),
    .root_in  (sqrt_stage1_root),
    .rem_in   (sqrt_stage1_rem),
    .bits_in  (sqrt_stage1_bits),
    .side_in  (sqrt_stage1_side),
    .valid    (sqrt_stage2_valid),
    .root     (sqrt_stage2_root),
    .rem      (sqrt_stage2_rem),
    .bits     (sqrt_stage2_bits),
    .side     (sqrt_stage2_side)
  );

  efov_isqrt_stage #(
    .STAGE      (3),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage3 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage2_valid),
    .root_in  (sqrt_stage2_root),
    .rem_in   (sqrt_stage2_rem),
    .bits_in  (sqrt_stage2_bits),
    .side_in  (sqrt_stage2_side),
    .valid    (sqrt_stage3_valid),
    .root     (sqrt_stage3_root),
    .rem      (sqrt_stage3_rem),
    .bits     (sqrt_stage3_bits),
    .side     (sqrt_stage3_side)
  );

  efov_isqrt_stage #(
    .STAGE      (4),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage4 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage3_valid),
    .root_in  (sqrt_stage3_root),
    .rem_in   (sqrt_stage3_rem),
    .bits_in  (sqrt_stage3_bits),
    .side_in  (sqrt_stage3_side),
    .valid    (sqrt_stage4_valid),
    .root     (sqrt_stage4_root),
    .rem      (sqrt_stage4_rem),
    .bits     (sqrt_stage4_bits),
    .side     (sqrt_stage4_side)
  );

  efov_isqrt_stage #(
    .STAGE      (5),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage5 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage4_valid),
    .root_in  (sqrt_stage4_root),
    .rem_in   (sqrt_stage4_rem),
    .bits_in  (sqrt_stage4_bits),
    .side_in  (sqrt_stage4_side),
    .valid    (sqrt_stage5_valid),
    .root     (sqrt_stage5_root),
    .rem      (sqrt_stage5_rem),
    .bits     (sqrt_stage5_bits),
    .side     (sqrt_stage5_side)
  );

  efov_isqrt_stage #(
    .STAGE      (6),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage6 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage5_valid),
    .root_in  (sqrt_stage5_root),
    .rem_in   (sqrt_stage5_rem),
    .bits_in  (sqrt_stage5_bits),
    .side_in  (sqrt_stage5_side),
    .valid    (sqrt_stage6_valid),
    .root     (sqrt_stage6_root),
    .rem      (sqrt_stage6_rem),
    .bits     (sqrt_stage6_bits),
    .side     (sqrt_stage6_side)
  );

  efov_isqrt_stage #(
    .STAGE      (7),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage7 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage6_valid),
    .root_in  (sqrt_stage6_root),
    .rem_in   (sqrt_stage6_rem),
    .bits_in  (sqrt_stage6_bits),
    .side_in  (sqrt_stage6_side),
    .valid    (sqrt_stage7_valid),
    .root     (sqrt_stage7_root),
    .rem      (sqrt_stage7_rem),
    .bits     (sqrt_stage7_bits),
    .side     (sqrt_stage7_side)
  );

  efov_isqrt_stage #(
    .STAGE      (8),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage8 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage7_valid),
    .root_in  (sqrt_stage7_root),
    .rem_in   (sqrt_stage7_rem),
    .bits_in  (sqrt_stage7_bits),
    .side_in  (sqrt_stage7_side),
    .valid    (sqrt_stage8_valid),
    .root     (sqrt_stage8_root),
    .rem      (sqrt_stage8_rem),
    .bits     (sqrt_stage8_bits),
    .side     (sqrt_stage8_side)
  );

  efov_isqrt_stage #(
    .STAGE      (9),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage9 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage8_valid),
    .root_in  (sqrt_stage8_root),
    .rem_in   (sqrt_stage8_rem),
    .bits_in  (sqrt_stage8_bits),
    .side_in  (sqrt_stage8_side),
    .valid    (sqrt_stage9_valid),
    .root     (sqrt_stage9_root),
    .rem      (sqrt_stage9_rem),
    .bits     (sqrt_stage9_bits),
    .side     (sqrt_stage9_side)
  );

  efov_isqrt_stage #(
    .STAGE      (10),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage10 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage9_valid),
    .root_in  (sqrt_stage9_root),
    .rem_in   (sqrt_stage9_rem),
    .bits_in  (sqrt_stage9_bits),
    .side_in  (sqrt_stage9_side),
    .valid    (sqrt_stage10_valid),
    .root     (sqrt_stage10_root),
    .rem      (sqrt_stage10_rem),
    .bits     (sqrt_stage10_bits),
    .side     (sqrt_stage10_side)
  );

  efov_isqrt_stage #(
    .STAGE      (11),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage11 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage10_valid),
    .root_in  (sqrt_stage10_root),
    .rem_in   (sqrt_stage10_rem),
    .bits_in  (sqrt_stage10_bits),
    .side_in  (sqrt_stage10_side),
    .valid    (sqrt_stage11_valid),
    .root     (sqrt_stage11_root),
    .rem      (sqrt_stage11_rem),
    .bits     (sqrt_stage11_bits),
    .side     (sqrt_stage11_side)
  );

  efov_isqrt_stage #(
    .STAGE      (12),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage12 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage11_valid),
    .root_in  (sqrt_stage11_root),
    .rem_in   (sqrt_stage11_rem),
    .bits_in  (sqrt_stage11_bits),
    .side_in  (sqrt_stage11_side),
    .valid    (sqrt_stage12_valid),
    .root     (sqrt_stage12_root),
    .rem      (sqrt_stage12_rem),
    .bits     (sqrt_stage12_bits),
    .side     (sqrt_stage12_side)
  );

  efov_isqrt_stage #(
    .STAGE      (13),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage13 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage12_valid),
    .root_in  (sqrt_stage12_root),
    .rem_in   (sqrt_stage12_rem),
    .bits_in  (sqrt_stage12_bits),
    .side_in  (sqrt_stage12_side),
    .valid    (sqrt_stage13_valid),
    .root     (sqrt_stage13_root),
    .rem      (sqrt_stage13_rem),
    .bits     (sqrt_stage13_bits),
    .side     (sqrt_stage13_side)
  );

  efov_isqrt_stage #(
    .STAGE      (14),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage14 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage13_valid),
    .root_in  (sqrt_stage13_root),
    .rem_in   (sqrt_stage13_rem),
    .bits_in  (sqrt_stage13_bits),
    .side_in  (sqrt_stage13_side),
    .valid    (sqrt_stage14_valid),
    .root     (sqrt_stage14_root),
    .rem      (sqrt_stage14_rem),
    .bits     (sqrt_stage14_bits),
    .side     (sqrt_stage14_side)
  );

  efov_isqrt_stage #(
    .STAGE      (15),
    .SIDE_WIDTH (SQRT_SIDE_WIDTH)
  ) sqrt_stage15 (
    .clk      (gclk),
    .rst      (rst),
    .valid_in (sqrt_stage14_valid),
    .root_in  (sqrt_stage14_root),
    .rem_in   (sqrt_stage14_rem),
    .bits_in  (sqrt_stage14_bits),
    .side_in  (sqrt_stage14_side),
    .valid    (sqrt_stage15_valid),
    .root     (sqrt_stage15_root),
    .rem      (),
    .bits     (),
    .side     (sqrt_stage15_side)
  );

  // ---------------------------------------------------------------------------
  // Division set-up
  // ---------------------------------------------------------------------------

  // floor(x / r) for negative x equals ~floor(~x / r), so a negative
  // dividend is complemented here and the quotient at the end.
  logic                     sqrt_flat;
  logic signed [30:0]       sqrt_num;
  logic [TAG_WIDTH-1:0]     sqrt_tag;
  logic                     num_negative;
  logic [44:0]              dividend;

  assign {sqrt_flat, sqrt_num, sqrt_tag} = sqrt_stage15_side;
  assign num_negative = sqrt_num[30];
  assign dividend     = {sqrt_num[29:0], 15'd0} ^ {45{num_negative}};

  logic                      div_stage0_valid;
  logic [29:0]               div_stage0_prem;
  logic [15:0]               div_stage0_bits;
  logic [29:0]               div_stage0_divisor;
  logic [31:0]               div_stage0_divisor3;
  logic [DIV_SIDE_WIDTH-1:0] div_stage0_side;

  always_ff @(posedge gclk) begin
    if (rst) begin
      div_stage0_valid <= 1'b0;
    end else begin
      div_stage0_valid <= sqrt_stage15_valid;
    end
  end

  always_ff @(posedge gclk) begin
    div_stage0_prem     <= {1'b0, dividend[44:16]};
    div_stage0_bits     <= dividend[15:0];
    div_stage0_divisor  <= sqrt_stage15_root;
    div_stage0_divisor3 <= 32'(sqrt_stage15_root) + {1'b0, sqrt_stage15_root, 1'b0};
    div_stage0_side     <= {sqrt_flat, num_negative, sqrt_tag};
  end

  // Records made from pixel sums satisfy |num| <= isqrt(varP * varQ), so
  // the quotient is at most 2^15 and fits the 16 bits produced below.
  always @(posedge gclk) begin
    if (!rst && div_stage0_valid && !div_stage0_side[DIV_SIDE_WIDTH-1]) begin
      quotient_fits: assert (div_stage0_prem < div_stage0_divisor);
    end
  end

  // ---------------------------------------------------------------------------
  // Division
  // ---------------------------------------------------------------------------

  logic                      div_stage1_valid;
  logic [29:0]               div_stage1_prem;
  logic [13:0]               div_stage1_bits;
  logic [29:0]               div_stage1_divisor;
  logic [31:0]               div_stage1_divisor3;
  logic [1:0]                div_stage1_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage1_side;

  logic                      div_stage2_valid;
  logic [29:0]               div_stage2_prem;
  logic [11:0]               div_stage2_bits;
  logic [29:0]               div_stage2_divisor;
  logic [31:0]               div_stage2_divisor3;
  logic [3:0]                div_stage2_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage2_side;

  logic                      div_stage3_valid;
  logic [29:0]               div_stage3_prem;
  logic [9:0]                div_stage3_bits;
  logic [29:0]               div_stage3_divisor;
  logic [31:0]               div_stage3_divisor3;
  logic [5:0]                div_stage3_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage3_side;

  logic                      div_stage4_valid;
  logic [29:0]               div_stage4_prem;
  logic [7:0]                div_stage4_bits;
  logic [29:0]               div_stage4_divisor;
  logic [31:0]               div_stage4_divisor3;
  logic [7:0]                div_stage4_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage4_side;

  logic                      div_stage5_valid;
  logic [29:0]               div_stage5_prem;
  logic [5:0]                div_stage5_bits;
  logic [29:0]               div_stage5_divisor;
  logic [31:0]               div_stage5_divisor3;
  logic [9:0]                div_stage5_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage5_side;

  logic                      div_stage6_valid;
  logic [29:0]               div_stage6_prem;
  logic [3:0]                div_stage6_bits;
  logic [29:0]               div_stage6_divisor;
  logic [31:0]               div_stage6_divisor3;
  logic [11:0]               div_stage6_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage6_side;

  logic                      div_stage7_valid;
  logic [29:0]               div_stage7_prem;
  logic [1:0]                div_stage7_bits;
  logic [29:0]               div_stage7_divisor;
  logic [31:0]               div_stage7_divisor3;
  logic [13:0]               div_stage7_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage7_side;

  logic                      div_stage8_valid;
  logic [15:0]               div_stage8_quot;
  logic [DIV_SIDE_WIDTH-1:0] div_stage8_side;

  efov_quotient_stage #(
    .STAGE      (1),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage1 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage0_valid),
    .prem_in     (div_stage0_prem),
    .bits_in     (div_stage0_bits),
    .quot_in     (1'b0),
    .divisor_in  (div_stage0_divisor),
    .divisor3_in (div_stage0_divisor3),
    .side_in     (div_stage0_side),
    .valid       (div_stage1_valid),
    .prem        (div_stage1_prem),
    .bits        (div_stage1_bits),
    .quot        (div_stage1_quot),
    .divisor     (div_stage1_divisor),
    .divisor3    (div_stage1_divisor3),
    .side        (div_stage1_side)
  );

  efov_quotient_stage #(
    .STAGE      (2),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage2 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage1_valid),
    .prem_in     (div_stage1_prem),
    .bits_in     (div_stage1_bits),
    .quot_in     (div_stage1_quot),
    .divisor_in  (div_stage1_divisor),
    .divisor3_in (div_stage1_divisor3),
    .side_in     (div_stage1_side),
    .valid       (div_stage2_valid),
    .prem        (div_stage2_prem),
    .bits        (div_stage2_bits),
    .quot        (div_stage2_quot),
    .divisor     (div_stage2_divisor),
    .divisor3    (div_stage2_divisor3),
    .side        (div_stage2_side)
  );

  efov_quotient_stage #(
    .STAGE      (3),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage3 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage2_valid),
    .prem_in     (div_stage2_prem),
    .bits_in     (div_stage2_bits),
    .quot_in     (div_stage2_quot),
    .divisor_in  (div_stage2_divisor),
    .divisor3_in (div_stage2_divisor3),
    .side_in     (div_stage2_side),
    .valid       (div_stage3_valid),
    .prem        (div_stage3_prem),
    .bits        (div_stage3_bits),
    .quot        (div_stage3_quot),
    .divisor     (div_stage3_divisor),
    .divisor3    (div_stage3_divisor3),
    .side        (div_stage3_side)
  );

  efov_quotient_stage #(
    .STAGE      (4),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage4 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage3_valid),
    .prem_in     (div_stage3_prem),
    .bits_in     (div_stage3_bits),
    .quot_in     (div_stage3_quot),
    .divisor_in  (div_stage3_divisor),
    .divisor3_in (div_stage3_divisor3),
    .side_in     (div_stage3_side),
    .valid       (div_stage4_valid),
    .prem        (div_stage4_prem),
    .bits        (div_stage4_bits),
    .quot        (div_stage4_quot),
    .divisor     (div_stage4_divisor),
    .divisor3    (div_stage4_divisor3),
    .side        (div_stage4_side)
  );

  efov_quotient_stage #(
    .STAGE      (5),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage5 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage4_valid),
    .prem_in     (div_stage4_prem),
    .bits_in     (div_stage4_bits),
    .quot_in     (div_stage4_quot),
    .divisor_in  (div_stage4_divisor),
    .divisor3_in (div_stage4_divisor3),
    .side_in     (div_stage4_side),
    .valid       (div_stage5_valid),
    .prem        (div_stage5_prem),
    .bits        (div_stage5_bits),
    .quot        (div_stage5_quot),
    .divisor     (div_stage5_divisor),
    .divisor3    (div_stage5_divisor3),
    .side        (div_stage5_side)
  );

  efov_quotient_stage #(
    .STAGE      (6),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage6 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage5_valid),
    .prem_in     (div_stage5_prem),
    .bits_in     (div_stage5_bits),
    .quot_in     (div_stage5_quot),
    .divisor_in  (div_stage5_divisor),
    .divisor3_in (div_stage5_divisor3),
    .side_in     (div_stage5_side),
    .valid       (div_stage6_valid),
    .prem        (div_stage6_prem),
    .bits        (div_stage6_bits),
    .quot        (div_stage6_quot),
    .divisor     (div_stage6_divisor),
    .divisor3    (div_stage6_divisor3),
    .side        (div_stage6_side)
  );

  efov_quotient_stage #(
    .STAGE      (7),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage7 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage6_valid),
    .prem_in     (div_stage6_prem),
    .bits_in     (div_stage6_bits),
    .quot_in     (div_stage6_quot),
    .divisor_in  (div_stage6_divisor),
    .divisor3_in (div_stage6_divisor3),
    .side_in     (div_stage6_side),
    .valid       (div_stage7_valid),
    .prem        (div_stage7_prem),
    .bits        (div_stage7_bits),
    .quot        (div_stage7_quot),
    .divisor     (div_stage7_divisor),
    .divisor3    (div_stage7_divisor3),
    .side        (div_stage7_side)
  );

  efov_quotient_stage #(
    .STAGE      (8),
    .SIDE_WIDTH (DIV_SIDE_WIDTH)
  ) div_stage8 (
    .clk         (gclk),
    .rst         (rst),
    .valid_in    (div_stage7_valid),
    .prem_in     (div_stage7_prem),
    .bits_in     (div_stage7_bits),
    .quot_in     (div_stage7_quot),
    .divisor_in  (div_stage7_divisor),
    .divisor3_in (div_stage7_divisor3),
    .side_in     (div_stage7_side),
    .valid       (div_stage8_valid),
    .prem        (),
    .bits        (),
    .quot        (div_stage8_quot),
    .divisor     (),
    .divisor3    (),
    .side        (div_stage8_side)
  );

  // ---------------------------------------------------------------------------
  // Coefficient
  // ---------------------------------------------------------------------------

  // A positive quotient reaches 2^15 only when num equals the root and is
  // saturated. A complemented quotient is at most 2^15 - 1.
  logic                 out_flat;
  logic                 out_negative;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [15:0]          coef_next;

  assign {out_flat, out_negative, out_tag} = div_stage8_side;

  always_comb begin
    if (out_flat) begin
      coef_next = 16'd0;
    end else if (out_negative) begin
      coef_next = ~div_stage8_quot;
    end else if (div_stage8_quot[15]) begin
      coef_next = 16'h7fff;
    end else begin
      coef_next = div_stage8_quot;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= div_stage8_valid;
    end
  end

  always_ff @(posedge gclk) begin
    {norm_patch, norm_dy, norm_dx} <= out_tag;
    norm_flat                      <= out_flat;
    norm_coef                      <= coef_next;
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  assign pipe_busy = in_stage_valid
                   | mul_stage1_valid | mul_stage2_valid | mul_stage3_valid
                   | mul_stage4_valid
                   | sqrt_stage1_valid | sqrt_stage2_valid | sqrt_stage3_valid
                   | sqrt_stage4_valid | sqrt_stage5_valid | sqrt_stage6_valid
                   | sqrt_stage7_valid | sqrt_stage8_valid | sqrt_stage9_valid
                   | sqrt_stage10_valid | sqrt_stage11_valid | sqrt_stage12_valid
                   | sqrt_stage13_valid | sqrt_stage14_valid | sqrt_stage15_valid
                   | div_stage0_valid
                   | div_stage1_valid | div_stage2_valid | div_stage3_valid
                   | div_stage4_valid | div_stage5_valid | div_stage6_valid
                   | div_stage7_valid | div_stage8_valid
                   | norm_valid;

endmodule
