// ============================================================================
// efov_frame_store.sv
// Eight frame banks with current and previous set read hubs
// ============================================================================

module efov_frame_store (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                cur_set,

  // writer port, has priority
  input  logic                wr_valid,
  input  logic                wr_set,
  input  logic                wr_line_odd,
  input  logic [7:0]          wr_addr,
  input  logic [255:0]        wr_even,
  input  logic [255:0]        wr_odd,

  // search and correlation reads
  input  logic [3:0]          search_cur_re,
  input  logic [3:0][7:0]     search_cur_addr,
  input  logic [3:0]          search_prev_re,
  input  logic [3:0][7:0]     search_prev_addr,

  // warp reads, current set
  input  logic                wrp_re,
  input  logic [3:0][7:0]     wrp_addr,

  // read data, two cycles after the read
  output logic [3:0][255:0]   cur_word,
  output logic [3:0][255:0]   prev_word
);

  logic             gclk;
  logic             any_read;
  logic             read_pending;

  logic [7:0]       bank_ce;
  logic [7:0]       bank_clk;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][255:0] bank_rdata;

  // ==========================================================================
  // Capture clock gate
  // ==========================================================================

  assign any_read = wrp_re || (|search_cur_re) || (|search_prev_re);

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || any_read || read_pending),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= any_read;
    end
  end

  // ==========================================================================
  // Bank port selects
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_port
    localparam logic       SET = b[2];
    localparam logic [1:0] POS = b[1:0];

    logic is_cur;
    logic write_hit;
    logic read_hit;

    assign is_cur    = (SET == cur_set);
    assign write_hit = wr_valid && (wr_set == SET) && (wr_line_odd == POS[1]);
    assign read_hit  = is_cur ? (wrp_re || search_cur_re[POS]) : search_prev_re[POS];

    assign bank_ce[b] = write_hit || read_hit;
    assign bank_we[b] = write_hit;

    always_comb begin
      if (write_hit) begin
        bank_addr[b] = wr_addr;
      end else if (!is_cur) begin
        bank_addr[b] = search_prev_addr[POS];
      end else if (wrp_re) begin
        bank_addr[b] = wrp_addr[POS];
      end else begin
        bank_addr[b] = search_cur_addr[POS];
      end
    end
  end

  // ==========================================================================
  // Banks, physical index 4 * set + position
  // ==========================================================================

  // Each bank's macro is clocked only in cycles with an access of its own,
  // a write or a read, so an idle bank's clock pin stands still. A macro
  // does nothing in a cycle without ce, so the gate changes only its read
  // port between accesses, which now holds the word of the bank's last
  // access instead of going unknown. No reader takes a bank's word other
  // than two cycles after a read of that bank.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    efov_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_ce[b]),
      .test_en (test_en),
      .gclk    (bank_clk[b])
    );

    efov_frame_bank u_bank (
      .clk         (bank_clk[b]),
      .capture_clk (gclk),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       ((b % 2 == 1) ? wr_odd : wr_even),
      .rdata       (bank_rdata[b])
    );
  end

  // ==========================================================================
  // Set selects
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_select
    assign cur_word[p]  = cur_set ? bank_rdata[4+p] : bank_rdata[p];
    assign prev_word[p] = cur_set ? bank_rdata[p] : bank_rdata[4+p];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Writes never meet a read of the same bank: the search stalls and the
  // warp runs only while no frame is received.
  always @(posedge clk) begin
    if (!rst && wr_valid) begin
      a_write_alone: assert (!wrp_re && (search_cur_re == 4'b0000 || wr_set != cur_set));
    end
  end

endmodule
