// ============================================================================
// efov_sync2.sv
// Two-flop level synchronizer
// ============================================================================

module efov_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // Each bit crosses on its own. Multi-bit use is only for levels that
  // are independent or held stable across the crossing.
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
