// ============================================================================
// efov_reset_sync.sv
// Reset synchronizer with registered active-high output
// ============================================================================

module efov_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst,
  output logic rst_handshake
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

  // Port handshake registers take their reset from the synchronizer output
  // as well, so that they clear at the edge at which rst rises. Cleared by
  // rst alone, they would hold a ready or valid high in the first cycle of
  // the reset and complete a transfer that the logic behind them drops.
  assign rst_handshake = rst || !rst_n_synced;

endmodule
