// ============================================================================
// efov_cordic_tb.sv
// CORDIC testbench over every angle in range
// ============================================================================

`timescale 1ps / 1ps

module efov_cordic_tb;

  localparam int ANGLES = 65537;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               start = 1'b0;
  logic signed [17:0] angle = '0;
  logic               done;
  logic signed [17:0] cos_out;
  logic signed [17:0] sin_out;

  always #364 clk = ~clk;

  efov_cordic dut (
    .clk     (clk),
    .rst     (rst),
    .start   (start),
    .angle   (angle),
    .done    (done),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  logic [35:0] expected [ANGLES];
  string       folder;
  int          errors;
  int          wait_cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/math/vectors";
    end
    $readmemh({folder, "/cordic_out.hex"}, expected);
    errors = 0;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // Angles -32768 .. 32768, each run to its done pulse
    for (int index = 0; index < ANGLES; index++) begin
      angle <= 18'(index - 32768);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      wait_cycles = 1;
      while (!done && wait_cycles < 40) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (wait_cycles != 17) begin
        $display("ERROR angle %0d: done after %0d cycles", index - 32768, wait_cycles);
        errors++;
      end
      if ({cos_out, sin_out} != expected[index]) begin
        $display("ERROR angle %0d: got %0d %0d, expected %h", index - 32768, cos_out, sin_out, expected[index]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("FIGURE cordic_angles %0d", ANGLES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("CORDIC mismatches");
    end
    $finish;
  end

endmodule
