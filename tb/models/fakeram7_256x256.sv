// ============================================================================
// fakeram7_256x256.sv
// Behavioural frame bank macro for simulation
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:255];
  logic         read_hold;

  // Read port modes
  initial begin
    read_hold = $test$plusargs("sram_read_hold");
    if ($test$plusargs("sram_random_start")) begin
      for (int part = 0; part < 8; part++) begin
        rd_out[32*part +: 32] = $urandom;
      end
      for (int word = 0; word < 256; word++) begin
        for (int part = 0; part < 8; part++) begin
          mem[word][32*part +: 32] = $urandom;
        end
      end
    end
  end

  // A write replaces the word, and the read port returns the word from
  // before it. By default the read data is unknown in a cycle without chip
  // enable and every word is unknown at power-up, so that a design which
  // depends on either fails in a four-state run. +sram_read_hold and
  // +sram_random_start give the macro's own behaviour for the power runs,
  // held read data and arbitrary starting contents.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else if (!read_hold) begin
      rd_out <= 'x;
    end
  end

endmodule
