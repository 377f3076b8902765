// ============================================================================
// efov_normalizer_tb.sv
// Normalizer testbench against reference vectors
// ============================================================================

`timescale 1ps / 1ps

module efov_normalizer_tb;

  localparam int MAX_RECORDS = 8192;
  localparam int LATENCY     = 30;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               corr_valid = 1'b0;
  logic [5:0]         corr_patch = '0;
  logic signed [4:0]  corr_dy = '0;
  logic signed [4:0]  corr_dx = '0;
  logic [15:0]        corr_sp = '0;
  logic [15:0]        corr_sq = '0;
  logic [23:0]        corr_spp = '0;
  logic [23:0]        corr_sqq = '0;
  logic [23:0]        corr_spq = '0;
  logic               norm_valid;
  logic [5:0]         norm_patch;
  logic signed [4:0]  norm_dy;
  logic signed [4:0]  norm_dx;
  logic               norm_flat;
  logic signed [15:0] norm_coef;

  always #364 clk = ~clk;

  efov_normalizer dut (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .corr_valid (corr_valid),
    .corr_patch (corr_patch),
    .corr_dy    (corr_dy),
    .corr_dx    (corr_dx),
    .corr_sp    (corr_sp),
    .corr_sq    (corr_sq),
    .corr_spp   (corr_spp),
    .corr_sqq   (corr_sqq),
    .corr_spq   (corr_spq),
    .norm_valid (norm_valid),
    .norm_patch (norm_patch),
    .norm_dy    (norm_dy),
    .norm_dx    (norm_dx),
    .norm_flat  (norm_flat),
    .norm_coef  (norm_coef)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [123:0] stimulus [MAX_RECORDS];
  logic [35:0]  expected [MAX_RECORDS];
  int           records;
  int           received;
  int           errors;
  int           cycle;
  int           last_issue;
  int           out_cycle;
  int           in_flight_at_reset;
  bit           checking;
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/math/vectors";
    end
    $readmemh({folder, "/normalizer_in.hex"}, stimulus);
    $readmemh({folder, "/normalizer_out.hex"}, expected);
    records = 0;
    while (records < MAX_RECORDS && stimulus[records] != '1) begin
      records++;
    end
    if (records == 0 || records == MAX_RECORDS) begin
      $error("no normalizer vectors in %s", folder);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (norm_valid && !rst) begin
      if (!checking) begin
        $display("ERROR record out after the reset");
        errors++;
      end else if (received >= records) begin
        $display("ERROR extra record out");
        errors++;
      end else if ({norm_patch, norm_dy, norm_dx, norm_flat, norm_coef} != expected[received][32:0]) begin
        $display("ERROR record %0d: got patch %0d dy %0d dx %0d flat %0d coef %0d, expected %h",
               received, norm_patch, norm_dy, norm_dx, norm_flat, norm_coef, expected[received][32:0]);
        errors++;
      end
      received++;
      out_cycle = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic drive(input logic [123:0] word);
    corr_valid <= 1'b1;
    {corr_patch, corr_dy, corr_dx, corr_sp, corr_sq, corr_spp, corr_sqq, corr_spq} <= word[119:0];
    @(negedge clk);
    corr_valid <= 1'b0;
    corr_sp    <= 'x;
    corr_sq    <= 'x;
    repeat (int'(word[123:120])) @(negedge clk);
  endtask

  initial begin
    errors   = 0;
    received = 0;
    cycle    = 0;
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    @(negedge clk);

    // Every vector, in order, with the gaps of the vector file
    for (int index = 0; index < records; index++) begin
      drive(stimulus[index]);
    end
    repeat (LATENCY + 4) @(negedge clk);
    if (received != records) begin
      $display("ERROR %0d records out of %0d", received, records);
      errors++;
    end

    // Latency of one record
    received   = 0;
    last_issue = cycle;
    drive(stimulus[0] & {4'd0, {120{1'b1}}});
    while (received == 0 && cycle < last_issue + 100) @(negedge clk);
    if (out_cycle - last_issue != LATENCY) begin
      $display("ERROR latency %0d, expected %0d", out_cycle - last_issue, LATENCY);
      errors++;
    end

    // A reset with records in flight drops them
    for (int index = 0; index < 20; index++) begin
      drive(stimulus[index] & {4'd0, {120{1'b1}}});
    end
    checking = 1'b0;
    rst <= 1'b1;
    @(negedge clk);
    rst <= 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (errors == 0) begin
      $display("FIGURE normalizer_records %0d", records);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("normalizer mismatches");
    end
    $finish;
  end

  initial begin
    #2000000000;
    $error("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
