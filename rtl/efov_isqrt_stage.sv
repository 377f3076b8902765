// ============================================================================
// efov_isqrt_stage.sv
// Radix-4 square root step, two root bits
// ============================================================================

module efov_isqrt_stage #(
  parameter int STAGE          = 1,
  parameter int RADICAND_WIDTH = 60,
  parameter int SIDE_WIDTH     = 1,
  parameter int ROOT_IN_WIDTH  = (STAGE > 1) ? 2 * STAGE - 2 : 1,
  parameter int REM_IN_WIDTH   = (STAGE > 1) ? 2 * STAGE - 1 : 1,
  parameter int BITS_IN_WIDTH  = RADICAND_WIDTH - 4 * (STAGE - 1),
  parameter int BITS_OUT_WIDTH = (BITS_IN_WIDTH > 4) ? BITS_IN_WIDTH - 4 : 1
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      valid_in,
  input  logic [ROOT_IN_WIDTH-1:0]  root_in,
  input  logic [REM_IN_WIDTH-1:0]   rem_in,
  input  logic [BITS_IN_WIDTH-1:0]  bits_in,
  input  logic [SIDE_WIDTH-1:0]     side_in,

  output logic                      valid,
  output logic [2*STAGE-1:0]        root,
  output logic [2*STAGE:0]          rem,
  output logic [BITS_OUT_WIDTH-1:0] bits,
  output logic [SIDE_WIDTH-1:0]     side
);

  localparam int TRIAL_WIDTH = 2 * STAGE + 4;

  // ---------------------------------------------------------------------------
  // Trial subtractions
  // ---------------------------------------------------------------------------

  // With root R and shifted remainder P, digit d is kept when
  // P >= 8*R*d + d*d, so the three candidates are checked side by side.
  logic [TRIAL_WIDTH-1:0] partial;
  logic [TRIAL_WIDTH-1:0] root_wide;
  logic [TRIAL_WIDTH-1:0] diff1;
  logic [TRIAL_WIDTH-1:0] diff2;
  logic [TRIAL_WIDTH-1:0] diff3;

  assign partial   = TRIAL_WIDTH'({rem_in, bits_in[BITS_IN_WIDTH-1 -: 4]});
  assign root_wide = TRIAL_WIDTH'(root_in);

  assign diff1 = partial - ((root_wide << 3) + TRIAL_WIDTH'(1));
  assign diff2 = partial - ((root_wide << 4) + TRIAL_WIDTH'(4));
  assign diff3 = partial - (root_wide << 3) - (root_wide << 4) - TRIAL_WIDTH'(9);

  // ---------------------------------------------------------------------------
  // Digit select
  // ---------------------------------------------------------------------------

  logic [1:0]       digit;
  logic [2*STAGE:0] rem_next;

  always_comb begin
    if (!diff3[TRIAL_WIDTH-1]) begin
      digit    = 2'd3;
      rem_next = diff3[2*STAGE:0];
    end else if (!diff2[TRIAL_WIDTH-1]) begin
      digit    = 2'd2;
      rem_next = diff2[2*STAGE:0];
    end else if (!diff1[TRIAL_WIDTH-1]) begin
      digit    = 2'd1;
      rem_next = diff1[2*STAGE:0];
    end else begin
      digit    = 2'd0;
      rem_next = partial[2*STAGE:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    root <= (2 * STAGE)'({root_in, digit});
    side <= side_in;
  end

  // The last stage keeps only the root.
  generate
    if (BITS_IN_WIDTH > 4) begin : gen_next
      always_ff @(posedge clk) begin
        rem  <= rem_next;
        bits <= bits_in[BITS_OUT_WIDTH-1:0];
      end
    end else begin : gen_last
      assign rem  = '0;
      assign bits = '0;
    end
  endgenerate

endmodule
