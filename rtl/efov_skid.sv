// ============================================================================
// efov_skid.sv
// Two-entry skid buffer with registered handshake
// ============================================================================

module efov_skid #(
  parameter int WIDTH = 8,
  // With GATED set, each entry is clocked through a clock gate of its own
  // that opens only for a beat accepted into it (and for reset), so an
  // idle stream leaves the data registers still.
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The output select feeds the port directly, so it is repeated for every
  // SHOW_SPAN bits of the word to keep its fanout low.
  localparam int SHOW_SPAN   = 16;
  localparam int SHOW_COPIES = (WIDTH + SHOW_SPAN - 1) / SHOW_SPAN;

  logic                   skid_valid;
  logic                   head;
  logic [SHOW_COPIES-1:0] head_copy;
  logic                   entry0_load;
  logic                   entry1_load;
  logic [WIDTH-1:0]       entry0;
  logic [WIDTH-1:0]       entry1;

  logic                   in_fire;
  logic                   out_free;
  logic                   valid_next;
  logic                   skid_next;
  logic                   ready_next;
  logic                   head_next;

  assign in_fire  = in_valid && in_ready;
  assign out_free = out_ready || !out_valid;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_comb begin
    valid_next = out_valid;
    skid_next  = skid_valid;
    ready_next = in_ready;
    if (skid_valid) begin
      if (out_free) begin
        valid_next = 1'b1;
        skid_next  = 1'b0;
        ready_next = 1'b1;
      end
    end else if (out_free) begin
      valid_next = in_fire;
      ready_next = 1'b1;
    end else if (in_fire) begin
      skid_next  = 1'b1;
      ready_next = 1'b0;
    end else begin
      ready_next = 1'b1;
    end
  end

  // The output word moves to the other entry when the spare word goes out
  // or a beat is accepted with the output free.
  assign head_next = head ^ (out_free && (skid_valid || in_fire));

  // out_ready and in_valid reach only these registers. The load enables are
  // prepared here for the next cycle, so that the data registers see
  // registers alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      in_ready    <= 1'b0;
      head        <= 1'b0;
      head_copy   <= '0;
      entry0_load <= 1'b0;
      entry1_load <= 1'b0;
    end else begin
      out_valid   <= valid_next;
      skid_valid  <= skid_next;
      in_ready    <= ready_next;
      head        <= head_next;
      head_copy   <= {SHOW_COPIES{head_next}};
      entry0_load <= ready_next && head_next;
      entry1_load <= ready_next && !head_next;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The output word is entry1 while head is set, else entry0. The other
  // entry is shown only once a beat is accepted into it, so the output word
  // still holds the last beat while out_valid is low. Ungated, the other
  // entry takes in_data in every cycle with room, valid or not; gated, it
  // takes only the beat accepted into it.
  if (GATED) begin : g_gated
    logic entry0_clk;
    logic entry1_clk;

    // entryN_load says that entry N has room in this cycle, so with
    // in_valid it is a transfer into entry N
    efov_clock_gate u_entry0_gate (
      .clk     (clk),
      .enable  (rst || (in_valid && entry0_load)),
      .test_en (test_en),
      .gclk    (entry0_clk)
    );

    efov_clock_gate u_entry1_gate (
      .clk     (clk),
      .enable  (in_valid && entry1_load),
      .test_en (test_en),
      .gclk    (entry1_clk)
    );

    always_ff @(posedge entry1_clk) begin
      entry1 <= in_data;
    end

    // Reset so that a tlast or other control bit carried in the output
    // word is never unknown after reset
    always_ff @(posedge entry0_clk) begin
      if (rst) begin
        entry0 <= '0;
      end else begin
        entry0 <= in_data;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      if (entry1_load) begin
        entry1 <= in_data;
      end
    end

    // Reset so that a tlast or other control bit carried in the output
    // word is never unknown after reset
    always_ff @(posedge clk) begin
      if (rst) begin
        entry0 <= '0;
      end else if (entry0_load) begin
        entry0 <= in_data;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      out_data[b] = head_copy[b / SHOW_SPAN] ? entry1[b] : entry0[b];
    end
  end

endmodule
