// ============================================================================
// efov_search_ctrl.sv
// Search schedule and frame store read issue
// ============================================================================

module efov_search_ctrl #(
  parameter int LANES = 32
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  // sequencer
  input  logic            search_start,
  input  logic            search_cancel,
  output logic            search_busy,

  // writer owns the banks in the cycle after wr_next
  input  logic            wr_next,

  // correlation row reads
  input  logic            corr_req_valid,
  input  logic [5:0]      corr_req_patch,
  input  logic [3:0]      corr_req_row,
  input  logic [3:0]      corr_req_dy,
  input  logic [3:0]      corr_req_dx,

  // frame store reads
  output logic [3:0]      search_cur_re,
  output logic [3:0][7:0] search_cur_addr,
  output logic [3:0]      search_prev_re,
  output logic [3:0][7:0] search_prev_addr,

  // read tags, in step with the reads
  output logic            rd_valid,
  output logic            rd_corr,
  output logic            rd_half,
  output logic            rd_line_odd,
  output logic            rd_prev_odd,
  output logic            rd_dx_half,
  output logic            rd_first,
  output logic            rd_last,
  output logic [4:0]      rd_pass,
  output logic [5:0]      rd_patch,
  output logic [3:0]      rd_shift
);

  localparam int PASSES = 256 / LANES;

  logic       gclk;

  logic       busy;
  logic [5:0] patch;
  logic [4:0] pass;
  logic [3:0] row;
  logic       issue;
  logic       last_row;
  logic       last_pass;
  logic       last_patch;

  logic       sel_valid;
  logic       sel_corr;
  logic [5:0] sel_patch;
  logic [3:0] sel_row;
  logic [3:0] sel_dy;
  logic       sel_dx_half;
  logic [2:0] sel_i;
  logic [2:0] sel_j;
  logic [6:0] top_line;
  logic [6:0] cur_line;
  logic [6:0] prev_line;
  logic [5:0] even_pair;
  logic       two_lines;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || search_start || search_cancel || busy || corr_req_valid || rd_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Patch, pass and row counters
  // ==========================================================================

  assign issue      = busy && !wr_next;
  assign last_row   = (row == 4'd15);
  assign last_pass  = (pass == 5'(PASSES - 1));
  assign last_patch = (patch == 6'd63);

  always_ff @(posedge gclk) begin
    if (rst || search_cancel) begin
      busy  <= 1'b0;
      patch <= 6'd0;
      pass  <= 5'd0;
      row   <= 4'd0;
    end else if (search_start) begin
      busy  <= 1'b1;
      patch <= 6'd0;
      pass  <= 5'd0;
      row   <= 4'd0;
    end else if (issue) begin
      row <= row + 4'd1;
      if (last_row) begin
        if (last_pass) begin
          pass  <= 5'd0;
          patch <= patch + 6'd1;
          if (last_patch) begin
            busy <= 1'b0;
          end
        end else begin
          pass <= pass + 5'd1;
        end
      end
    end
  end

  assign search_busy = busy;

  // ==========================================================================
  // Source select and line arithmetic
  // ==========================================================================

  always_comb begin
    sel_valid   = issue || corr_req_valid;
    sel_corr    = !issue;
    sel_patch   = issue ? patch : corr_req_patch;
    sel_row     = issue ? row : corr_req_row;
    sel_dx_half = 1'b0;
    if (!issue) begin
      sel_dy = corr_req_dy;
    end else if (LANES == 32) begin
      sel_dy = {pass[2:0], 1'b0};
    end else if (LANES == 16) begin
      sel_dy = pass[3:0];
    end else begin
      sel_dy      = pass[4:1];
      sel_dx_half = pass[0];
    end
  end

  assign sel_i = sel_patch[5:3];
  assign sel_j = sel_patch[2:0];

  // Patch top line 11 + 13 i
  always_comb begin
    case (sel_i)
      3'd0:    top_line = 7'd11;
      3'd1:    top_line = 7'd24;
      3'd2:    top_line = 7'd37;
      3'd3:    top_line = 7'd50;
      3'd4:    top_line = 7'd63;
      3'd5:    top_line = 7'd76;
      3'd6:    top_line = 7'd89;
      default: top_line = 7'd102;
    endcase
  end

  assign prev_line = top_line + {3'd0, sel_row};
  assign cur_line  = prev_line + {3'd0, sel_dy} - 7'd8;
  assign even_pair = cur_line[6:1] + {5'd0, cur_line[0]};
  assign two_lines = (LANES == 32) && !sel_corr;

  // ==========================================================================
  // Read issue registers
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst || search_cancel) begin
      rd_valid       <= 1'b0;
      search_cur_re  <= 4'b0000;
      search_prev_re <= 4'b0000;
    end else begin
      rd_valid <= sel_valid;
      if (!sel_valid) begin
        search_cur_re <= 4'b0000;
      end else if (two_lines) begin
        search_cur_re <= 4'b1111;
      end else if (cur_line[0]) begin
        search_cur_re <= 4'b1100;
      end else begin
        search_cur_re <= 4'b0011;
      end
      if (!sel_valid) begin
        search_prev_re <= 4'b0000;
      end else if (prev_line[0]) begin
        search_prev_re <= 4'b1100;
      end else begin
        search_prev_re <= 4'b0011;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (sel_valid) begin
      search_cur_addr[0]  <= {even_pair, sel_j[2:1]};
      search_cur_addr[1]  <= {even_pair, sel_j[2:1]};
      search_cur_addr[2]  <= {cur_line[6:1], sel_j[2:1]};
      search_cur_addr[3]  <= {cur_line[6:1], sel_j[2:1]};
      search_prev_addr[0] <= {prev_line[6:1], sel_j[2:1]};
      search_prev_addr[1] <= {prev_line[6:1], sel_j[2:1]};
      search_prev_addr[2] <= {prev_line[6:1], sel_j[2:1]};
      search_prev_addr[3] <= {prev_line[6:1], sel_j[2:1]};
      rd_corr             <= sel_corr;
      rd_half             <= sel_j[0];
      rd_line_odd         <= cur_line[0];
      rd_prev_odd         <= prev_line[0];
      rd_dx_half          <= sel_dx_half;
      rd_first            <= (sel_row == 4'd0);
      rd_last             <= (sel_row == 4'd15);
      // Correlation reads carry dy + 8 in the pass field
      rd_pass             <= issue ? pass : {1'b0, corr_req_dy};
      rd_patch            <= sel_patch;
      rd_shift            <= corr_req_dx;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && corr_req_valid) begin
      a_corr_alone: assert (!busy && !wr_next);
    end
  end

  always @(posedge clk) begin
    a_lanes: assert ((LANES == 8) || (LANES == 16) || (LANES == 32));
  end

endmodule
