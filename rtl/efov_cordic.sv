// ============================================================================
// efov_cordic.sv
// Iterative rotation-mode CORDIC, sixteen steps
// ============================================================================

module efov_cordic (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic signed [17:0] angle,

  output logic               done,
  output logic signed [17:0] cos_out,
  output logic signed [17:0] sin_out
);

  // ---------------------------------------------------------------------------
  // Arctangent table
  // ---------------------------------------------------------------------------

  // round(atan(2^-i) * 2^16)
  logic [3:0]  step;
  logic [15:0] arctan;

  always_comb begin
    case (step)
      4'd0:    arctan = 16'd51472;
      4'd1:    arctan = 16'd30386;
      4'd2:    arctan = 16'd16055;
      4'd3:    arctan = 16'd8150;
      4'd4:    arctan = 16'd4091;
      4'd5:    arctan = 16'd2047;
      4'd6:    arctan = 16'd1024;
      4'd7:    arctan = 16'd512;
      4'd8:    arctan = 16'd256;
      4'd9:    arctan = 16'd128;
      4'd10:   arctan = 16'd64;
      4'd11:   arctan = 16'd32;
      4'd12:   arctan = 16'd16;
      4'd13:   arctan = 16'd8;
      4'd14:   arctan = 16'd4;
      default: arctan = 16'd2;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Rotation step
  // ---------------------------------------------------------------------------

  logic               running;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [18:0] z;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      step    <= 4'd0;
    end else begin
      done <= running && (step == 4'd15);
      if (start) begin
        running <= 1'b1;
        step    <= 4'd0;
      end else if (running) begin
        running <= (step != 4'd15);
        step    <= step + 4'd1;
      end
    end
  end

  // x starts at round(0.6072529350088813 * 2^16), the inverse CORDIC gain.
  always_ff @(posedge clk) begin
    if (start) begin
      x <= 18'sd39797;
      y <= 18'sd0;
      z <= 19'(angle);
    end else if (running) begin
      if (!z[18]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - 19'(arctan);
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + 19'(arctan);
      end
    end
  end

  assign cos_out = x;
  assign sin_out = y;

endmodule
