// ============================================================================
// efov_frame_bank.sv
// Frame bank macro with its read capture register
// ============================================================================

module efov_frame_bank (
  input  logic         clk,
  input  logic         capture_clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_out;

  fakeram7_256x256 u_ram (
    .rd_out  (macro_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Capture next to the macro, before the long read bus
  always_ff @(posedge capture_clk) begin
    rdata <= macro_out;
  end

endmodule
