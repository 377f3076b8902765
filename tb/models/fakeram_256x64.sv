// ============================================================================
// fakeram_256x64.sv
// Behavioural tile buffer macro for simulation
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // A write replaces the word, and the read port returns the word from
  // before it. A cycle without chip enable leaves the read data unknown, so
  // the design must capture it in the cycle after its own read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
