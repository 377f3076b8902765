// ============================================================================
// efov_store_rules.sv
// Frame store access rules, bound into the block top
// ============================================================================

module efov_store_rules (
  input logic       clk,
  input logic       rst,
  input logic       cur_set,
  input logic       wr_valid,
  input logic       wr_set,
  input logic       wrp_re,
  input logic [3:0] search_cur_re,
  input logic [3:0] search_prev_re
);

  logic any_read;
  logic read_1 = 1'b0;
  logic read_2 = 1'b0;
  logic set_1  = 1'b0;
  logic armed  = 1'b0;

  assign any_read = wrp_re || (|search_cur_re) || (|search_prev_re);

  // Immediate form, so that unknown values before the first reset do not
  // fire them
  always @(posedge clk) begin
    if (!rst && armed) begin
      if (wr_valid) begin
        a_write_current: assert (wr_set == cur_set);
      end
      if (cur_set != set_1) begin
        a_swap_idle: assert (!read_1 && !read_2);
      end
    end
    armed  <= !rst && !$isunknown(cur_set);
    read_1 <= !rst && any_read;
    read_2 <= read_1;
    set_1  <= cur_set;
  end

endmodule

bind efov efov_store_rules u_store_rules (
  .clk            (clk),
  .rst            (rst),
  .cur_set        (cur_set),
  .wr_valid       (wr_valid),
  .wr_set         (wr_set),
  .wrp_re         (wrp_re),
  .search_cur_re  (search_cur_re),
  .search_prev_re (search_prev_re)
);
