// ============================================================================
// efov_skid.sv
// Two-entry skid buffer with registered handshake
// ============================================================================

module efov_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;

  assign in_fire  = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;

  // Handshake state
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (skid_valid) begin
      if (out_free) begin
        out_valid  <= 1'b1;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end
    end else if (out_free) begin
      out_valid <= in_fire;
      in_ready  <= 1'b1;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  // Output word, reset so that a tlast or other control bit carried in it
  // is never unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (out_free && skid_valid) begin
      out_data <= skid_data;
    end else if (out_free && in_fire) begin
      out_data <= in_data;
    end
  end

  // Second entry
  always_ff @(posedge clk) begin
    if (in_fire && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
