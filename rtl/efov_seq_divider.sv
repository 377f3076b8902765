// ============================================================================
// efov_seq_divider.sv
// Sequential signed floor divider, one bit a cycle
// ============================================================================

module efov_seq_divider #(
  parameter int DIVIDEND_WIDTH = 46,
  parameter int DIVISOR_WIDTH  = 32
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             start,
  input  logic signed [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]         divisor,

  output logic                             done,
  output logic signed [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int BITS       = DIVIDEND_WIDTH - 1;
  localparam int STEP_WIDTH = $clog2(BITS + 1);

  // ---------------------------------------------------------------------------
  // Restoring division
  // ---------------------------------------------------------------------------

  // floor(x / d) for negative x equals ~floor(~x / d), so a negative
  // dividend is complemented on entry and the quotient on exit. The
  // complemented dividend is never negative, so its sign bit is skipped.
  logic                     running;
  logic [STEP_WIDTH-1:0]    step;
  logic                     negative;
  logic [BITS-1:0]          shift;
  logic [DIVISOR_WIDTH-1:0] rem;
  logic [DIVISOR_WIDTH-1:0] divisor_held;
  logic [DIVISOR_WIDTH:0]   partial;
  logic [DIVISOR_WIDTH:0]   diff;

  assign partial = {rem, shift[BITS-1]};
  assign diff    = partial - {1'b0, divisor_held};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      step    <= '0;
    end else begin
      done <= running && (step == STEP_WIDTH'(BITS - 1));
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        running <= (step != STEP_WIDTH'(BITS - 1));
        step    <= step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      negative     <= dividend[DIVIDEND_WIDTH-1];
      shift        <= dividend[BITS-1:0] ^ {BITS{dividend[DIVIDEND_WIDTH-1]}};
      rem          <= '0;
      divisor_held <= divisor;
    end else if (running) begin
      // A divisor of at most DIVISOR_WIDTH bits keeps the remainder in range.
      if (!diff[DIVISOR_WIDTH]) begin
        rem <= diff[DIVISOR_WIDTH-1:0];
      end else begin
        rem <= partial[DIVISOR_WIDTH-1:0];
      end
      shift <= {shift[BITS-2:0], ~diff[DIVISOR_WIDTH]};
    end
  end

  assign quotient = {negative, shift ^ {BITS{negative}}};

endmodule
