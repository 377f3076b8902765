// ============================================================================
// efov_tile_port.sv
// Ping-pong tile buffers with slot arbitration, fill and drain
// ============================================================================

module efov_tile_port (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pass_start,
  input  logic                   pass_busy,
  input  logic [1:0]             buffer_claim,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [127:0]           fill_data,
  input  logic                   fill_last,
  output logic [1:0][8:0]        fill_count,

  input  logic                   drain_start,
  input  logic                   drain_start_buffer,
  input  logic                   drain_start_full,
  output logic                   drain_active,
  output logic                   drain_valid,
  input  logic                   drain_ready,
  output logic [127:0]           drain_data,
  output logic                   drain_last,
  input  logic                   drain_sent,
  output logic [1:0][8:0]        written_count,

  input  logic                   warp_read_next,
  input  logic                   warp_read_next_buffer,
  input  logic                   warp_read,
  input  logic                   warp_read_buffer,
  input  logic [7:0]             warp_read_word,
  output logic [1:0][63:0]       capture,

  input  logic                   warp_write_next,
  input  logic                   warp_write_next_buffer,
  input  logic                   warp_write,
  input  logic                   warp_write_buffer,
  input  logic [7:0]             warp_write_word,
  input  logic [63:0]            warp_write_data
);

  // --------------------------------------------------------------------------
  // Slot ownership for the next cycle
  // --------------------------------------------------------------------------

  logic [1:0] warp_next;
  logic [1:0] drain_next;
  logic [1:0] fill_next;

  logic       fill_buffer;
  logic [7:0] fill_word;
  logic       fill_go;

  logic       drain_buffer;
  logic       drain_full;
  logic [7:0] drain_word;
  logic       fill_blocked;
  logic [1:0] beats_open;
  logic       drain_go;

  for (genvar b = 0; b < 2; b++) begin : g_owner
    assign warp_next[b]  = (warp_read_next && (warp_read_next_buffer == 1'(b))) ||
                           (warp_write_next && (warp_write_next_buffer == 1'(b)));
    assign drain_next[b] = drain_go && (drain_buffer == 1'(b));
    assign fill_next[b]  = fill_go && (fill_buffer == 1'(b));
  end

  // The warp owns its read and write slots and the fill goes before the
  // drain. A buffer's next tile can arrive while its old, fully blended tile
  // still drains, so a word is filled only after the drain has read it out.
  // The last tile drains behind its own blend and needs no such check.
  assign fill_blocked = drain_active && drain_full && (drain_buffer == fill_buffer) &&
                        (drain_word <= fill_word);
  assign fill_go      = fill_valid && pass_busy && !warp_next[fill_buffer] && !fill_blocked;
  assign drain_go     = drain_active && pass_busy && !warp_next[drain_buffer] &&
                        !(fill_go && (fill_buffer == drain_buffer)) &&
                        (drain_full || (written_count[drain_buffer] > {1'b0, drain_word})) &&
                        (drain_word[0] || (beats_open != 2'd3));

  assign fill_ready = fill_go && fill_word[0];

  // --------------------------------------------------------------------------
  // Fill and drain requests, registered next to the macros
  // --------------------------------------------------------------------------

  logic [1:0]       port_enable;
  logic [1:0]       port_write;
  logic [1:0][7:0]  port_address;
  logic [63:0]      port_write_data;
  logic [1:0]       port_drain;
  logic             port_drain_odd;
  logic             port_drain_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 2'b00;
      port_write  <= 2'b00;
      port_drain  <= 2'b00;
    end else begin
      port_enable <= fill_next | drain_next;
      port_write  <= fill_next;
      port_drain  <= drain_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_next[b]) begin
        port_address[b] <= fill_word;
      end else if (drain_next[b]) begin
        port_address[b] <= drain_word;
      end
    end
    if (fill_go) begin
      port_write_data <= fill_word[0] ? fill_data[127:64] : fill_data[63:0];
    end
    if (drain_go) begin
      port_drain_odd  <= drain_word[0];
      port_drain_last <= drain_word == 8'd255;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and capture registers
  // --------------------------------------------------------------------------

  logic [1:0]       warp_read_select;
  logic [1:0]       warp_write_select;
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [1:0][63:0] ram_write_data;
  logic [1:0][63:0] ram_read_data;
  logic [1:0]       capture_load;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign warp_read_select[b]  = warp_read && (warp_read_buffer == 1'(b));
    assign warp_write_select[b] = warp_write && (warp_write_buffer == 1'(b));
    assign ram_enable[b]        = warp_read_select[b] || warp_write_select[b] || port_enable[b];
    assign ram_write[b]         = warp_write_select[b] || port_write[b];
    assign ram_address[b]       = warp_read_select[b]  ? warp_read_word :
                                  warp_write_select[b] ? warp_write_word : port_address[b];
    assign ram_write_data[b]    = warp_write_select[b] ? warp_write_data : port_write_data;

    efov_tile_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[b]),
      .write      (ram_write[b]),
      .address    (ram_address[b]),
      .write_data (ram_write_data[b]),
      .read_data  (ram_read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_load <= 2'b00;
    end else begin
      capture_load <= ram_enable & ~ram_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (capture_load[b]) begin
        capture[b] <= ram_read_data[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill from the tile input stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      fill_buffer <= 1'b0;
      fill_word   <= 8'd0;
    end else if (fill_go) begin
      fill_word <= fill_word + 8'd1;
      if (fill_word == 8'd255) begin
        fill_buffer <= !fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || pass_start || buffer_claim[b]) begin
        fill_count[b] <= 9'd0;
      end else if (fill_next[b]) begin
        fill_count[b] <= fill_count[b] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || pass_start || buffer_claim[b]) begin
        written_count[b] <= 9'd0;
      end else if (warp_write_select[b]) begin
        written_count[b] <= written_count[b] + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain to the tile output stream
  // --------------------------------------------------------------------------

  logic        drain_read;
  logic        drain_read_odd;
  logic        drain_read_last;
  logic        drain_read_buffer;
  logic        drain_capture;
  logic        drain_capture_odd;
  logic        drain_capture_last;
  logic        drain_capture_buffer;
  logic [63:0] drain_low;
  logic        drain_accept;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      drain_full   <= 1'b0;
      drain_word   <= 8'd0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_buffer <= drain_start_buffer;
      drain_full   <= drain_start_full;
      drain_word   <= 8'd0;
    end else if (drain_go) begin
      drain_word <= drain_word + 8'd1;
      if (drain_word == 8'd255) begin
        drain_active <= 1'b0;
      end
    end
  end

  // Beats open: issued and not yet taken from the output skid buffer. Three
  // cover the assembly register and both skid entries, so a read in flight
  // always finds room.
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      beats_open <= 2'd0;
    end else begin
      beats_open <= beats_open + 2'(drain_go && !drain_word[0]) - 2'(drain_sent);
    end
  end

  // Drain reads: the macro reads at the end of the port cycle, the capture
  // register holds the word one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_read    <= 1'b0;
      drain_capture <= 1'b0;
    end else begin
      drain_read    <= |port_drain;
      drain_capture <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (|port_drain) begin
      drain_read_odd    <= port_drain_odd;
      drain_read_last   <= port_drain_last;
      drain_read_buffer <= port_drain[1];
    end
    if (drain_read) begin
      drain_capture_odd    <= drain_read_odd;
      drain_capture_last   <= drain_read_last;
      drain_capture_buffer <= drain_read_buffer;
    end
  end

  assign drain_accept = drain_valid && drain_ready;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      drain_valid <= 1'b0;
    end else if (drain_capture && drain_capture_odd) begin
      drain_valid <= 1'b1;
    end else if (drain_accept) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_capture && !drain_capture_odd) begin
      drain_low <= capture[drain_capture_buffer];
    end
    if (drain_capture && drain_capture_odd) begin
      drain_data <= {capture[drain_capture_buffer], drain_low};
      drain_last <= drain_capture_last;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(port_enable[b] && (warp_read_select[b] || warp_write_select[b])));
      end
      fill_drain_conflict: assert ((fill_next & drain_next) == 2'b00);
      drain_overrun: assert (!(drain_capture && drain_capture_odd && drain_valid && !drain_ready));
      fill_framing: assert (!(fill_ready && (fill_last != (fill_word == 8'd255))));
    end
  end

endmodule
