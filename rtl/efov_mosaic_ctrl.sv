// ============================================================================
// efov_mosaic_ctrl.sv
// Mosaic pass control, descriptors and tile streams
// ============================================================================

module efov_mosaic_ctrl (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_handshake,
  input  logic                   test_en,

  input  logic                   pass_start,
  output logic                   pass_done,
  input  logic signed [17:0]     warp_cos,
  input  logic signed [17:0]     warp_sin,
  input  logic signed [33:0]     warp_ku,
  input  logic signed [33:0]     warp_kv,
  input  logic [31:0]            pose_x,
  input  logic [31:0]            pose_y,
  input  logic [39:0]            cfg_base,
  input  logic [7:0]             cfg_cols,
  input  logic [7:0]             cfg_rows,
  output logic                   tile_clipped,
  output logic [15:0]            pass_cycles,
  output logic [4:0]             warp_latency,

  output logic                   wrp_re,
  output logic [3:0][7:0]        wrp_addr,
  input  logic [3:0][255:0]      cur_word,

  output logic                   dsc_tvalid,
  input  logic                   dsc_tready,
  output logic [63:0]            dsc_tdata,

  input  logic                   tli_tvalid,
  output logic                   tli_tready,
  input  logic [127:0]           tli_tdata,
  input  logic                   tli_tlast,

  output logic                   tlo_tvalid,
  input  logic                   tlo_tready,
  output logic [127:0]           tlo_tdata,
  output logic                   tlo_tlast
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic pass_busy;
  logic gate_enable;

  assign gate_enable = rst || pass_start || pass_busy || pass_done;

  efov_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Stream boundary registers
  // --------------------------------------------------------------------------

  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;

  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         fill_last;

  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;
  logic         drain_last;

  efov_skid #(
    .WIDTH (64),
    .GATED (1'b1)
  ) u_dsc_skid (
    .clk       (clk),
    .rst       (rst_handshake),
    .test_en   (test_en),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .out_valid (dsc_tvalid),
    .out_ready (dsc_tready),
    .out_data  (dsc_tdata)
  );

  efov_skid #(
    .WIDTH (129),
    .GATED (1'b1)
  ) u_tli_skid (
    .clk       (clk),
    .rst       (rst_handshake),
    .test_en   (test_en),
    .in_valid  (tli_tvalid),
    .in_ready  (tli_tready),
    .in_data   ({tli_tlast, tli_tdata}),
    .out_valid (fill_valid),
    .out_ready (fill_ready),
    .out_data  ({fill_last, fill_data})
  );

  efov_skid #(
    .WIDTH (129),
    .GATED (1'b1)
  ) u_tlo_skid (
    .clk       (clk),
    .rst       (rst_handshake),
    .test_en   (test_en),
    .in_valid  (drain_valid),
    .in_ready  (drain_ready),
    .in_data   ({drain_last, drain_data}),
    .out_valid (tlo_tvalid),
    .out_ready (tlo_tready),
    .out_data  ({tlo_tlast, tlo_tdata})
  );

  // Port handshakes are registered before use, to keep the ready inputs off
  // the counters. Start and end of the pass count move alike.
  logic dsc_sent;
  logic tlo_sent;
  logic tlo_sent_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dsc_sent      <= 1'b0;
      tlo_sent      <= 1'b0;
      tlo_sent_last <= 1'b0;
    end else begin
      dsc_sent      <= dsc_tvalid && dsc_tready;
      tlo_sent      <= tlo_tvalid && tlo_tready;
      tlo_sent_last <= tlo_tvalid && tlo_tready && tlo_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Tile list
  // --------------------------------------------------------------------------

  logic signed [17:0] pass_cos;
  logic signed [17:0] pass_sin;
  logic               list_valid;
  logic               list_ready;
  logic [7:0]         list_col;
  logic [7:0]         list_row;
  logic [28:0]        list_block;
  logic [35:0]        list_u;
  logic [35:0]        list_v;
  logic               list_done;

  efov_tile_scan u_scan (
    .clk          (gclk),
    .rst          (rst),
    .scan_start   (pass_start),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_ku      (warp_ku),
    .warp_kv      (warp_kv),
    .pose_x       (pose_x),
    .pose_y       (pose_y),
    .cfg_base     (cfg_base),
    .cfg_cols     (cfg_cols),
    .cfg_rows     (cfg_rows),
    .pass_cos     (pass_cos),
    .pass_sin     (pass_sin),
    .tile_valid   (list_valid),
    .tile_ready   (list_ready),
    .tile_col     (list_col),
    .tile_row     (list_row),
    .tile_block   (list_block),
    .tile_u       (list_u),
    .tile_v       (list_v),
    .scan_done    (list_done),
    .tile_clipped (tile_clipped)
  );

  // --------------------------------------------------------------------------
  // Warp and tile buffers
  // --------------------------------------------------------------------------

  logic [1:0]       tile_ready;
  logic [1:0][35:0] tile_u;
  logic [1:0][35:0] tile_v;
  logic [1:0]       tile_taken;
  logic [1:0][8:0]  fill_count;
  logic [1:0][8:0]  written_count;
  logic [1:0]       buffer_claim;
  logic             drain_start;
  logic             drain_start_buffer;
  logic             drain_start_full;
  logic             drain_active;
  logic [4:0]       latency_max;

  logic             warp_read_next;
  logic             warp_read_next_buffer;
  logic             warp_read;
  logic             warp_read_buffer;
  logic [7:0]       warp_read_word;
  logic [1:0][63:0] capture;
  logic             warp_write_next;
  logic             warp_write_next_buffer;
  logic             warp_write;
  logic             warp_write_buffer;
  logic [7:0]       warp_write_word;
  logic [63:0]      warp_write_data;

  efov_warp u_warp (
    .clk                    (gclk),
    .rst                    (rst),
    .pass_start             (pass_start),
    .warp_cos               (pass_cos),
    .warp_sin               (pass_sin),
    .tile_ready             (tile_ready),
    .tile_u                 (tile_u),
    .tile_v                 (tile_v),
    .tile_taken             (tile_taken),
    .fill_count             (fill_count),
    .wrp_re                 (wrp_re),
    .wrp_addr               (wrp_addr),
    .cur_word               (cur_word),
    .tile_read_next         (warp_read_next),
    .tile_read_next_buffer  (warp_read_next_buffer),
    .tile_read              (warp_read),
    .tile_read_buffer       (warp_read_buffer),
    .tile_read_word         (warp_read_word),
    .tile_capture           (capture),
    .tile_write_next        (warp_write_next),
    .tile_write_next_buffer (warp_write_next_buffer),
    .tile_write             (warp_write),
    .tile_write_buffer      (warp_write_buffer),
    .tile_write_word        (warp_write_word),
    .tile_write_data        (warp_write_data),
    .latency_max            (latency_max)
  );

  efov_tile_port u_port (
    .clk                    (gclk),
    .rst                    (rst),
    .pass_start             (pass_start),
    .pass_busy              (pass_busy),
    .buffer_claim           (buffer_claim),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_data              (fill_data),
    .fill_last              (fill_last),
    .fill_count             (fill_count),
    .drain_start            (drain_start),
    .drain_start_buffer     (drain_start_buffer),
    .drain_start_full       (drain_start_full),
    .drain_active           (drain_active),
    .drain_valid            (drain_valid),
    .drain_ready            (drain_ready),
    .drain_data             (drain_data),
    .drain_last             (drain_last),
    .drain_sent             (tlo_sent),
    .written_count          (written_count),
    .warp_read_next         (warp_read_next),
    .warp_read_next_buffer  (warp_read_next_buffer),
    .warp_read              (warp_read),
    .warp_read_buffer       (warp_read_buffer),
    .warp_read_word         (warp_read_word),
    .capture                (capture),
    .warp_write_next        (warp_write_next),
    .warp_write_next_buffer (warp_write_next_buffer),
    .warp_write             (warp_write),
    .warp_write_buffer      (warp_write_buffer),
    .warp_write_word        (warp_write_word),
    .warp_write_data        (warp_write_data)
  );

  // --------------------------------------------------------------------------
  // Descriptor order
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    READ_FIRST,
    READ_SECOND,
    WRITE,
    NEXT,
    FINISH
  } pass_state_t;

  pass_state_t state;

  logic [8:0]       tile;
  logic             tile_buffer;
  logic             last_known;
  logic [8:0]       tile_total;
  logic             tile_is_last;
  logic             drain_busy;
  logic             blend_done;
  logic             read_push;
  logic             read_buffer;
  logic             write_push;

  logic        pass_end;
  logic [8:0]  tiles_out;
  logic        counting;
  logic        first_sent;
  logic [15:0] cycle_count;
  logic        last_beat;

  logic [1:0][7:0]  buffer_col;
  logic [1:0][7:0]  buffer_row;
  logic [1:0][28:0] buffer_block;

  assign tile_buffer  = tile[0];
  assign tile_is_last = last_known && (tile + 9'd1 == tile_total);
  assign drain_busy   = drain_start || drain_active;
  assign blend_done   = written_count[tile_buffer] == 9'd256;

  // A buffer's old tile is always written out before its next read goes
  // out. The read follows the write descriptor at once, so that the memory
  // latency of the read runs while the old tile drains. The last tile's
  // write descriptor goes out as soon as the other buffer has drained, and
  // that tile drains behind its own blend.
  always_comb begin
    read_push   = 1'b0;
    read_buffer = 1'b0;
    write_push  = 1'b0;
    case (state)
      READ_FIRST: begin
        read_push   = list_valid && !desc_valid;
        read_buffer = 1'b0;
      end
      READ_SECOND: begin
        read_push   = list_valid && !desc_valid;
        read_buffer = 1'b1;
      end
      WRITE: begin
        write_push  = !desc_valid && !drain_busy && (tile_is_last || blend_done);
      end
      NEXT: begin
        read_push   = !tile_is_last && list_valid && !desc_valid;
        read_buffer = tile_buffer;
      end
      default: begin
      end
    endcase
  end

  assign list_ready = read_push;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state      <= IDLE;
      pass_busy  <= 1'b0;
      pass_done  <= 1'b0;
      last_known <= 1'b0;
    end else if (pass_start) begin
      state      <= READ_FIRST;
      pass_busy  <= 1'b1;
      pass_done  <= 1'b0;
      last_known <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      case (state)
        READ_FIRST: begin
          if (read_push) begin
            state <= READ_SECOND;
          end else if (list_done) begin
            last_known <= 1'b1;
            state      <= FINISH;
          end
        end
        READ_SECOND: begin
          if (read_push) begin
            state <= WRITE;
          end else if (list_done) begin
            last_known <= 1'b1;
            state      <= WRITE;
          end
        end
        WRITE: begin
          if (write_push) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (tile_is_last) begin
            state <= FINISH;
          end else if (read_push) begin
            state <= WRITE;
          end else if (list_done) begin
            last_known <= 1'b1;
            state      <= WRITE;
          end
        end
        FINISH: begin
          if (pass_end) begin
            state     <= IDLE;
            pass_busy <= 1'b0;
            pass_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Tile counters: tile is the next tile to be written, tile_total counts
  // the read descriptors and is the listed count once last_known is set.
  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      tile       <= 9'd0;
      tile_total <= 9'd0;
    end else begin
      if (read_push) begin
        tile_total <= tile_total + 9'd1;
      end
      if ((state == NEXT) && !tile_is_last && (read_push || list_done)) begin
        tile <= tile + 9'd1;
      end
    end
  end

  // Tile parameters per buffer
  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      tile_ready   <= 2'b00;
      buffer_claim <= 2'b00;
    end else begin
      buffer_claim <= 2'b00;
      tile_ready   <= tile_ready & ~tile_taken;
      if (read_push) begin
        tile_ready[read_buffer]   <= 1'b1;
        buffer_claim[read_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_push) begin
      buffer_col[read_buffer]   <= list_col;
      buffer_row[read_buffer]   <= list_row;
      buffer_block[read_buffer] <= list_block;
      tile_u[read_buffer]       <= list_u;
      tile_v[read_buffer]       <= list_v;
    end
  end

  // Descriptor register and drain start
  logic [7:0]  desc_col;
  logic [7:0]  desc_row;
  logic [28:0] desc_block;

  assign desc_col   = read_push ? list_col : buffer_col[tile_buffer];
  assign desc_row   = read_push ? list_row : buffer_row[tile_buffer];
  assign desc_block = read_push ? list_block : buffer_block[tile_buffer];

  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      desc_valid  <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= write_push;
      if (read_push || write_push) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_push || write_push) begin
      desc_data <= {write_push, 7'd0, desc_row, desc_col, desc_block, 11'd0};
    end
    if (write_push) begin
      drain_start_buffer <= tile_buffer;
      drain_start_full   <= blend_done;
    end
  end

  // --------------------------------------------------------------------------
  // Pass end and figures
  // --------------------------------------------------------------------------

  assign last_beat = tlo_sent_last && last_known && (tiles_out + 9'd1 == tile_total);
  assign pass_end  = last_known && (tiles_out == tile_total) && !desc_valid && !dsc_tvalid &&
                     !dsc_sent;

  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      tiles_out  <= 9'd0;
      counting   <= 1'b0;
      first_sent <= 1'b0;
    end else begin
      if (tlo_sent_last) begin
        tiles_out <= tiles_out + 9'd1;
      end
      if (dsc_sent && !first_sent) begin
        first_sent <= 1'b1;
        counting   <= 1'b1;
      end else if (last_beat) begin
        counting <= 1'b0;
      end
    end
  end

  // The count runs from the first descriptor's handshake to the last
  // output beat's handshake and saturates.
  always_ff @(posedge gclk) begin
    if (rst || pass_start) begin
      cycle_count <= 16'd0;
    end else if (dsc_sent && !first_sent) begin
      cycle_count <= 16'd0;
    end else if (counting && (cycle_count != 16'hFFFF)) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pass_cycles  <= 16'd0;
      warp_latency <= 5'd0;
    end else if ((state == FINISH) && pass_end && !pass_start) begin
      pass_cycles  <= cycle_count;
      warp_latency <= latency_max;
    end
  end

endmodule
