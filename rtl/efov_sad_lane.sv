// ============================================================================
// efov_sad_lane.sv
// One candidate offset, sixteen absolute differences a cycle
// ============================================================================

module efov_sad_lane (
  input  logic         clk,

  input  logic [127:0] patch_row,
  input  logic [127:0] window,

  // accumulate control, in step with the row sum
  input  logic         acc_valid,
  input  logic         acc_first,

  output logic [15:0]  sad
);

  logic [15:0][8:0] diff;
  logic [15:0][7:0] diff_folded;
  logic [15:0]      diff_negative;
  logic [3:0][9:0]  group_sum;
  logic [3:0][2:0]  group_negative;
  logic [11:0]      row_sum;

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  // A negative difference is stored inverted, and its missing +1 is counted
  // beside the adder tree, to keep the negation off the broadcast stage.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      diff[k] = {1'b0, patch_row[8*k +: 8]} - {1'b0, window[8*k +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      diff_folded[k]   <= diff[k][7:0] ^ {8{diff[k][8]}};
      diff_negative[k] <= diff[k][8];
    end
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g] <= 10'(diff_folded[4*g]) + 10'(diff_folded[4*g+1])
                    + 10'(diff_folded[4*g+2]) + 10'(diff_folded[4*g+3]);
      group_negative[g] <= 3'(diff_negative[4*g]) + 3'(diff_negative[4*g+1])
                         + 3'(diff_negative[4*g+2]) + 3'(diff_negative[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    row_sum <= 12'(group_sum[0]) + 12'(group_sum[1]) + 12'(group_sum[2]) + 12'(group_sum[3])
             + 12'(group_negative[0]) + 12'(group_negative[1])
             + 12'(group_negative[2]) + 12'(group_negative[3]);
  end

  // ==========================================================================
  // Row accumulator
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      if (acc_first) begin
        sad <= 16'(row_sum);
      end else begin
        sad <= sad + 16'(row_sum);
      end
    end
  end

endmodule
