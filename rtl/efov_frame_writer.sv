// ============================================================================
// efov_frame_writer.sv
// Frame stream input and paired bank word assembly
// ============================================================================

module efov_frame_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_handshake,
  input  logic         test_en,

  // frame stream
  input  logic         frm_tvalid,
  output logic         frm_tready,
  input  logic [127:0] frm_tdata,
  input  logic         frm_tuser,
  input  logic         frm_tlast,

  // sequencer
  input  logic         accept_en,
  input  logic         write_set,
  output logic         frame_start,
  output logic         rows_ready,
  output logic         frame_complete,
  output logic         frame_abort,
  output logic         frame_error,
  output logic         receiving,

  // frame store write port
  output logic         wr_next,
  output logic         wr_valid,
  output logic         wr_set,
  output logic         wr_line_odd,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_even,
  output logic [255:0] wr_odd
);

  // ==========================================================================
  // Beat descriptor carried through the boundary buffer
  // ==========================================================================

  localparam int BEAT_WIDTH = 128 + 6 + 11;

  localparam int FLAG_KEEP      = 128;
  localparam int FLAG_START     = 129;
  localparam int FLAG_ABORT     = 130;
  localparam int FLAG_ERROR     = 131;
  localparam int FLAG_COMPLETE  = 132;
  localparam int FLAG_BLOCK_END = 133;
  localparam int INDEX_LSB      = 134;

  logic                  gclk;
  logic                  gate_enable;

  logic                  frm_ready;
  logic                  in_frame;
  logic [10:0]           in_count;
  logic                  in_count_last;

  logic                  beat_fire;
  logic                  ev_keep;
  logic                  ev_start;
  logic                  ev_abort;
  logic                  ev_error;
  logic                  ev_complete;
  logic                  ev_block_end;
  logic                  next_in_frame;
  logic                  step_if_plain;
  logic                  step_if_last;
  logic [10:0]           count_step;
  logic                  count_step_last;
  logic [10:0]           beat_index;
  logic [BEAT_WIDTH-1:0] beat_in;

  logic                  skid_in_ready;
  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat;

  logic [127:0]          beat_data;
  logic [10:0]           beat_idx;
  logic                  beat_keep;
  logic [1:0]            beat_slot;
  logic [63:0]           beat_even;
  logic [63:0]           beat_odd;
  logic                  frame_set;
  logic                  pulse_pending;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // Every state change below needs a beat at the port, a beat in the buffer,
  // a pending pulse or the buffer's wake-up after reset, so the gate opens
  // for exactly those cycles.
  assign pulse_pending = frame_start || frame_abort || frame_error || wr_valid;
  assign gate_enable   = rst || frm_tvalid || beat_valid || !skid_in_ready || pulse_pending;

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Port side frame tracking
  // ==========================================================================

  assign frm_tready = frm_ready;
  assign beat_fire  = frm_tvalid && frm_ready;
  assign receiving  = in_frame;

  // A beat that opens and closes a frame at once is discarded as an error,
  // and the sequencer sees no frame_start for it.
  always_comb begin
    ev_keep       = 1'b0;
    ev_start      = 1'b0;
    ev_abort      = 1'b0;
    ev_error      = 1'b0;
    ev_complete   = 1'b0;
    next_in_frame = in_frame;

    if (!in_frame) begin
      if (frm_tuser && !frm_tlast) begin
        ev_start      = 1'b1;
        ev_keep       = 1'b1;
        next_in_frame = 1'b1;
      end else begin
        ev_error = 1'b1;
      end
    end else if (frm_tuser) begin
      ev_abort = 1'b1;
      ev_error = 1'b1;
      if (!frm_tlast) begin
        ev_start = 1'b1;
        ev_keep  = 1'b1;
      end else begin
        next_in_frame = 1'b0;
      end
    end else if (frm_tlast != in_count_last) begin
      ev_abort      = 1'b1;
      ev_error      = 1'b1;
      next_in_frame = 1'b0;
    end else begin
      ev_keep     = 1'b1;
      ev_complete = in_count_last;
      if (in_count_last) begin
        next_in_frame = 1'b0;
      end
    end
  end

  assign beat_index   = ev_start ? 11'd0 : in_count;
  assign ev_block_end = ev_keep && !ev_start && (in_count[1:0] == 2'd3);

  assign beat_in[127:0]                   = frm_tdata;
  assign beat_in[FLAG_KEEP]               = ev_keep;
  assign beat_in[FLAG_START]              = ev_start;
  assign beat_in[FLAG_ABORT]              = ev_abort;
  assign beat_in[FLAG_ERROR]              = ev_error;
  assign beat_in[FLAG_COMPLETE]           = ev_complete;
  assign beat_in[FLAG_BLOCK_END]          = ev_block_end;
  assign beat_in[INDEX_LSB+10:INDEX_LSB]  = beat_index;

  // Beat count. Both outcomes for a beat without tuser, with and without
  // tlast, are prepared from the registers, so that the port signals only
  // choose between them.
  assign step_if_plain   = in_frame && !in_count_last;
  assign step_if_last    = in_frame && in_count_last;
  assign count_step      = in_count + 11'd1;
  assign count_step_last = (in_count == 11'd2046);

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_frame      <= 1'b0;
      in_count      <= 11'd0;
      in_count_last <= 1'b0;
    end else if (beat_fire) begin
      in_frame <= next_in_frame;
      case ({frm_tuser, frm_tlast})
        2'b10: begin
          in_count      <= 11'd1;
          in_count_last <= 1'b0;
        end
        2'b00: begin
          if (step_if_plain) begin
            in_count      <= count_step;
            in_count_last <= count_step_last;
          end
        end
        2'b01: begin
          if (step_if_last) begin
            in_count      <= count_step;
            in_count_last <= count_step_last;
          end
        end
        default: ;
      endcase
    end
  end

  // Ready register, outside the gate so that accept_en is seen while idle
  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      frm_ready <= 1'b0;
    end else if (beat_fire) begin
      frm_ready <= next_in_frame || accept_en;
    end else begin
      frm_ready <= in_frame || accept_en;
    end
  end

  // ==========================================================================
  // Boundary buffer
  // ==========================================================================

  efov_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (gclk),
    .rst       (rst),
    .test_en   (test_en),
    .in_valid  (beat_fire),
    .in_ready  (skid_in_ready),
    .in_data   (beat_in),
    .out_valid (beat_valid),
    .out_ready (1'b1),
    .out_data  (beat)
  );

  // ==========================================================================
  // Four-beat assembly
  // ==========================================================================

  assign beat_data = beat[127:0];
  assign beat_idx  = beat[INDEX_LSB+10:INDEX_LSB];
  assign beat_keep = beat_valid && beat[FLAG_KEEP];
  assign beat_slot = beat_idx[1:0];

  // Even samples of the beat go to the even word, odd samples to the odd one
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_even[8*k +: 8] = beat_data[16*k +: 8];
      beat_odd[8*k +: 8]  = beat_data[16*k+8 +: 8];
    end
  end

  // Assembly in place: the bank samples the word at the edge that loads the
  // first slice of the next block, so no second copy is needed.
  always_ff @(posedge gclk) begin
    if (beat_keep) begin
      for (int q = 0; q < 4; q++) begin
        if (beat_slot == q[1:0]) begin
          wr_even[64*q +: 64] <= beat_even;
          wr_odd[64*q +: 64]  <= beat_odd;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_keep && beat_slot == 2'd3) begin
      wr_addr     <= {beat_idx[10:5], beat_idx[3:2]};
      wr_line_odd <= beat_idx[4];
      wr_set      <= frame_set;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid && beat[FLAG_START]) begin
      frame_set <= write_set;
    end
  end

  assign wr_next = beat_valid && beat[FLAG_BLOCK_END];

  // ==========================================================================
  // Write strobe and sequencer pulses
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst) begin
      wr_valid       <= 1'b0;
      rows_ready     <= 1'b0;
      frame_complete <= 1'b0;
      frame_start    <= 1'b0;
      frame_abort    <= 1'b0;
      frame_error    <= 1'b0;
    end else begin
      wr_valid       <= wr_next;
      rows_ready     <= wr_next && (beat_idx == 11'd1999);
      frame_complete <= wr_next && beat[FLAG_COMPLETE];
      frame_start    <= beat_valid && beat[FLAG_START];
      frame_abort    <= beat_valid && beat[FLAG_ABORT];
      frame_error    <= beat_valid && beat[FLAG_ERROR];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The writer drains the buffer every cycle, so it never holds a second beat
  always @(posedge clk) begin
    if (!rst && frm_ready) begin
      a_skid_room: assert (skid_in_ready);
    end
  end

endmodule
