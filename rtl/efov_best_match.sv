// ============================================================================
// efov_best_match.sv
// Minimum SAD per patch and best offset store
// ============================================================================

module efov_best_match (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             search_cancel,

  // candidates from the lane array
  input  logic             scan_valid,
  input  logic [7:0]       scan_index,
  input  logic [5:0]       scan_patch,
  input  logic             scan_patch_first,
  input  logic             scan_patch_last,
  input  logic [3:0][15:0] scan_sad,

  // per patch result
  output logic             best_valid,
  output logic [5:0]       best_patch,
  output logic [7:0]       best_index,
  output logic [15:0]      best_sad,
  output logic             search_done,

  // offset store, read in patch order by the correlation unit
  input  logic             store_pop,
  output logic [7:0]       store_head
);

  logic              gclk;

  logic              pair_valid;
  logic              pair_first;
  logic              pair_last;
  logic [5:0]        pair_patch;
  logic [1:0][15:0]  pair_sad;
  logic [1:0][7:0]   pair_index;

  logic              quad_valid;
  logic              quad_first;
  logic              quad_last;
  logic [5:0]        quad_patch;
  logic [15:0]       quad_sad;
  logic [7:0]        quad_index;

  logic              run_last;
  logic              push;

  logic [63:0][7:0]  store;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || search_cancel || scan_valid || pair_valid || quad_valid || run_last
              || search_done || store_pop),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Pair and quad minimum, ties to the lower index
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst || search_cancel) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= scan_valid;
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pair_first <= scan_patch_first;
    pair_last  <= scan_patch_last;
    pair_patch <= scan_patch;
    for (int h = 0; h < 2; h++) begin
      if (scan_sad[2*h+1] < scan_sad[2*h]) begin
        pair_sad[h]   <= scan_sad[2*h+1];
        pair_index[h] <= scan_index + 8'(2*h+1);
      end else begin
        pair_sad[h]   <= scan_sad[2*h];
        pair_index[h] <= scan_index + 8'(2*h);
      end
    end
  end

  always_ff @(posedge gclk) begin
    quad_first <= pair_first;
    quad_last  <= pair_last;
    quad_patch <= pair_patch;
    if (pair_sad[1] < pair_sad[0]) begin
      quad_sad   <= pair_sad[1];
      quad_index <= pair_index[1];
    end else begin
      quad_sad   <= pair_sad[0];
      quad_index <= pair_index[0];
    end
  end

  // ==========================================================================
  // Running minimum over the passes of a patch
  // ==========================================================================

  // Candidates arrive in rising index order, so only a strictly lower sum
  // replaces the running best.
  always_ff @(posedge gclk) begin
    if (quad_valid && (quad_first || quad_sad < best_sad)) begin
      best_sad   <= quad_sad;
      best_index <= quad_index;
    end
    if (quad_valid) begin
      best_patch <= quad_patch;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || search_cancel) begin
      run_last    <= 1'b0;
      search_done <= 1'b0;
    end else begin
      run_last    <= quad_valid && quad_last;
      search_done <= quad_valid && quad_last && (quad_patch == 6'd63);
    end
  end

  assign best_valid = run_last;

  // ==========================================================================
  // Offset store
  // ==========================================================================

  // A shift register in patch order: the search pushes, the correlation unit
  // pops, and a popped entry goes round to the tail so the store stays whole.
  assign push       = run_last;
  assign store_head = store[63];

  always_ff @(posedge gclk) begin
    if (push || store_pop) begin
      store[0] <= push ? best_index : store[63];
      for (int e = 1; e < 64; e++) begin
        store[e] <= store[e-1];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && push) begin
      a_push_alone: assert (!store_pop);
    end
  end

endmodule
