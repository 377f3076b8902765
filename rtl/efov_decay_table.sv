// ============================================================================
// efov_decay_table.sv
// Decay table storage with two read ports
// ============================================================================

module efov_decay_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        tbl_we,
  input  logic [5:0]  tbl_waddr,
  input  logic [31:0] cfg_wdata,
  input  logic [5:0]  tbl_raddr,
  output logic [31:0] tbl_rdata,

  input  logic [5:0]  lookup_index,
  output logic [31:0] lookup_entry
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;

  efov_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rst | tbl_we),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [31:0] entry [64];

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 64; index++) begin
      if (rst) begin
        entry[index] <= 32'd0;
      end else if (tbl_we && (tbl_waddr == 6'(index))) begin
        entry[index] <= cfg_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  assign tbl_rdata    = entry[tbl_raddr];
  assign lookup_entry = entry[lookup_index];

endmodule
