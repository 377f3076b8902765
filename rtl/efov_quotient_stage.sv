// ============================================================================
// efov_quotient_stage.sv
// Radix-4 restoring division step, two quotient bits
// ============================================================================

module efov_quotient_stage #(
  parameter int STAGE          = 1,
  parameter int QUOTIENT_WIDTH = 16,
  parameter int DIVISOR_WIDTH  = 30,
  parameter int SIDE_WIDTH     = 1,
  parameter int QUOT_IN_WIDTH  = (STAGE > 1) ? 2 * STAGE - 2 : 1,
  parameter int BITS_IN_WIDTH  = QUOTIENT_WIDTH - 2 * (STAGE - 1),
  parameter int BITS_OUT_WIDTH = (BITS_IN_WIDTH > 2) ? BITS_IN_WIDTH - 2 : 1
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       valid_in,
  input  logic [DIVISOR_WIDTH-1:0]   prem_in,
  input  logic [BITS_IN_WIDTH-1:0]   bits_in,
  input  logic [QUOT_IN_WIDTH-1:0]   quot_in,
  input  logic [DIVISOR_WIDTH-1:0]   divisor_in,
  input  logic [DIVISOR_WIDTH+1:0]   divisor3_in,
  input  logic [SIDE_WIDTH-1:0]      side_in,

  output logic                       valid,
  output logic [DIVISOR_WIDTH-1:0]   prem,
  output logic [BITS_OUT_WIDTH-1:0]  bits,
  output logic [2*STAGE-1:0]         quot,
  output logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [DIVISOR_WIDTH+1:0]   divisor3,
  output logic [SIDE_WIDTH-1:0]      side
);

  localparam int TRIAL_WIDTH = DIVISOR_WIDTH + 3;

  // ---------------------------------------------------------------------------
  // Trial subtractions
  // ---------------------------------------------------------------------------

  // The partial remainder stays below the divisor, so the shifted value is
  // below four divisors and one of the four digits always fits.
  logic [TRIAL_WIDTH-1:0] partial;
  logic [TRIAL_WIDTH-1:0] diff1;
  logic [TRIAL_WIDTH-1:0] diff2;
  logic [TRIAL_WIDTH-1:0] diff3;

  assign partial = TRIAL_WIDTH'({prem_in, bits_in[BITS_IN_WIDTH-1 -: 2]});

  assign diff1 = partial - TRIAL_WIDTH'(divisor_in);
  assign diff2 = partial - TRIAL_WIDTH'({divisor_in, 1'b0});
  assign diff3 = partial - TRIAL_WIDTH'(divisor3_in);

  // ---------------------------------------------------------------------------
  // Digit select
  // ---------------------------------------------------------------------------

  logic [1:0]               digit;
  logic [DIVISOR_WIDTH-1:0] prem_next;

  always_comb begin
    if (!diff3[TRIAL_WIDTH-1]) begin
      digit     = 2'd3;
      prem_next = diff3[DIVISOR_WIDTH-1:0];
    end else if (!diff2[TRIAL_WIDTH-1]) begin
      digit     = 2'd2;
      prem_next = diff2[DIVISOR_WIDTH-1:0];
    end else if (!diff1[TRIAL_WIDTH-1]) begin
      digit     = 2'd1;
      prem_next = diff1[DIVISOR_WIDTH-1:0];
    end else begin
      digit     = 2'd0;
      prem_next = partial[DIVISOR_WIDTH-1:0];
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
    quot <= (2 * STAGE)'({quot_in, digit});
    side <= side_in;
  end

  // The last stage keeps only the quotient.
  generate
    if (BITS_IN_WIDTH > 2) begin : gen_next
      always_ff @(posedge clk) begin
        prem     <= prem_next;
        bits     <= bits_in[BITS_OUT_WIDTH-1:0];
        divisor  <= divisor_in;
        divisor3 <= divisor3_in;
      end
    end else begin : gen_last
      assign prem     = '0;
      assign bits     = '0;
      assign divisor  = '0;
      assign divisor3 = '0;
    end
  endgenerate

endmodule
