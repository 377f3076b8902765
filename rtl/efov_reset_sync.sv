// ============================================================================
// efov_reset_sync.sv
// Reset synchronizer with registered active-high output
// ============================================================================

module efov_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_synced;

  // The scan flops of the library have no asynchronous reset, so the reset
  // is sampled like any other level and needs a running clock.
  efov_sync2 #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst <= !rst_n_synced;
  end

endmodule
