// ============================================================================
// efov_sequencer.sv
// Frame sequencer from frame start to mosaic pass
// ============================================================================

module efov_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        cfg_enable,

  // Frame writer
  output logic        accept_en,
  output logic        write_set,
  input  logic        writer_receiving,
  input  logic        frame_start,
  input  logic        rows_ready,
  input  logic        frame_complete,
  input  logic        frame_abort,

  // Search
  output logic        search_start,
  output logic        search_cancel,
  output logic        cur_set,
  input  logic        search_done,
  input  logic        search_busy,

  // Correlation
  output logic        corr_start,
  input  logic        corr_done,
  input  logic        corr_busy,

  // Pose
  output logic        pose_go,
  output logic        fit_en,
  input  logic        pose_ready,

  // Mosaic
  output logic        pass_start,
  input  logic        pass_done,

  // Status and counters
  output logic        busy,
  output logic        receiving,
  output logic        searching,
  output logic        fitting,
  output logic        pass_active,
  output logic        prev_valid,
  output logic        frame_done,
  output logic [15:0] search_cycles,
  output logic [31:0] frame_count
);

  localparam int          WRITER_DELAY     = 2;
  localparam logic [15:0] SEARCH_COUNT_MAX = 16'hFFFF - 16'(1 + WRITER_DELAY);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RECEIVING,
    STATE_SEARCH_WAIT,
    STATE_CORRELATING,
    STATE_FITTING,
    STATE_PASS
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        search_running;
  logic        search_finished;
  logic        frame_has_prev;
  logic        restart_pending;
  logic        enable_q;
  logic        enable_rise;
  logic [15:0] wait_count;
  logic        frame_begin;
  logic        end_frame;
  logic        go_search;
  logic        go_cancel;
  logic        go_corr;
  logic        go_pose;
  logic        go_pass;
  logic        finish_frame;
  logic        wait_done;
  logic        event_any;
  logic        pulse_any;
  logic        gate_enable;
  logic        gclk;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  assign event_any = frame_start || rows_ready || frame_complete || frame_abort || search_done || corr_done || pose_ready || pass_done;
  assign pulse_any = search_start || search_cancel || corr_start || pose_go || pass_start || frame_done;

  assign gate_enable = rst || event_any || pulse_any || (cfg_enable != enable_q) || (state == STATE_SEARCH_WAIT);

  efov_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Next state
  // ==========================================================================

  assign enable_rise = cfg_enable && !enable_q;

  // A frame that restarts with tuser inside another frame brings its abort
  // and its start in the same cycle.
  assign frame_begin   = frame_start && ((state == STATE_IDLE) || (state == STATE_RECEIVING));
  assign end_frame     = (state == STATE_RECEIVING) && frame_abort && !frame_start;
  assign wait_done     = (state == STATE_SEARCH_WAIT) && search_done;

  always_comb begin
    state_next = state;
    go_search  = 1'b0;
    go_cancel  = 1'b0;
    go_corr    = 1'b0;
    go_pose    = 1'b0;
    go_pass    = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (frame_start) begin
          state_next = STATE_RECEIVING;
        end
      end

      STATE_RECEIVING: begin
        if (frame_abort || frame_start) begin
          go_cancel = search_running && !search_done;
          if (!frame_start) begin
            state_next = STATE_IDLE;
          end
        end else if (frame_complete) begin
          if (!frame_has_prev) begin
            state_next = STATE_FITTING;
            go_pose    = 1'b1;
          end else if (search_finished || search_done) begin
            state_next = STATE_CORRELATING;
            go_corr    = 1'b1;
          end else begin
            state_next = STATE_SEARCH_WAIT;
            go_search  = !search_running;
          end
        end else if (rows_ready && frame_has_prev && !search_running && !search_finished) begin
          go_search = 1'b1;
        end
      end

      STATE_SEARCH_WAIT: begin
        if (search_done) begin
          state_next = STATE_CORRELATING;
          go_corr    = 1'b1;
        end
      end

      STATE_CORRELATING: begin
        if (corr_done) begin
          state_next = STATE_FITTING;
          go_pose    = 1'b1;
        end
      end

      STATE_FITTING: begin
        if (pose_ready) begin
          state_next = STATE_PASS;
          go_pass    = 1'b1;
        end
      end

      STATE_PASS: begin
        if (pass_done) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign finish_frame = (state == STATE_PASS) && pass_done;

  // ==========================================================================
  // Frame state
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst) begin
      state           <= STATE_IDLE;
      enable_q        <= 1'b0;
      search_running  <= 1'b0;
      search_finished <= 1'b0;
      frame_has_prev  <= 1'b0;
      restart_pending <= 1'b0;
      prev_valid      <= 1'b0;
      write_set       <= 1'b0;
    end else begin
      state    <= state_next;
      enable_q <= cfg_enable;

      // Search progress of the frame in flight
      if (frame_begin || end_frame) begin
        search_running  <= 1'b0;
        search_finished <= 1'b0;
      end else if (go_search) begin
        search_running <= 1'b1;
      end else if (search_done && search_running) begin
        search_running  <= 1'b0;
        search_finished <= 1'b1;
      end else if (finish_frame) begin
        search_finished <= 1'b0;
      end

      if (frame_begin) begin
        frame_has_prev <= prev_valid && !enable_rise;
      end

      // ENABLE rising makes the next frame a first frame, even when a frame
      // is still in flight and completes later. A frame in flight that is
      // aborted instead takes the hold with it, so the next pass sets
      // PREV_VALID again.
      if (enable_rise) begin
        prev_valid      <= 1'b0;
        restart_pending <= (state != STATE_IDLE) || frame_begin;
      end else if (finish_frame) begin
        prev_valid      <= !restart_pending;
        restart_pending <= 1'b0;
      end else if ((state == STATE_RECEIVING) && (frame_abort || frame_start)) begin
        restart_pending <= 1'b0;
      end

      // The set is reused after an abort
      if (finish_frame) begin
        write_set <= !write_set;
      end
    end
  end

  assign cur_set = write_set;
  assign fit_en  = frame_has_prev;

  // ==========================================================================
  // Command pulses
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (rst) begin
      search_start  <= 1'b0;
      search_cancel <= 1'b0;
      corr_start    <= 1'b0;
      pose_go       <= 1'b0;
      pass_start    <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      search_start  <= go_search;
      search_cancel <= go_cancel;
      corr_start    <= go_corr;
      pose_go       <= go_pose;
      pass_start    <= go_pass;
      frame_done    <= finish_frame;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // SEARCH_CYCLES counts from the last beat's handshake at the frame port to
  // the cycle of search_done. frame_complete comes WRITER_DELAY cycles after
  // that handshake (boundary buffer and write strobe of the frame writer), so
  // those cycles are added back. It reads 0 when the search finished first or
  // the frame had no search.
  always_ff @(posedge gclk) begin
    if (rst) begin
      wait_count    <= '0;
      search_cycles <= '0;
      frame_count   <= '0;
    end else begin
      if (state == STATE_RECEIVING) begin
        wait_count <= '0;
      end else if (state == STATE_SEARCH_WAIT && wait_count != 16'hFFFF) begin
        wait_count <= wait_count + 16'd1;
      end

      if ((state == STATE_RECEIVING) && frame_complete && !frame_abort && !frame_start) begin
        search_cycles <= '0;
      end else if (wait_done) begin
        search_cycles <= (wait_count > SEARCH_COUNT_MAX) ? 16'hFFFF : wait_count + 16'(1 + WRITER_DELAY);
      end

      if (finish_frame) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign accept_en   = cfg_enable && (state == STATE_IDLE);
  assign receiving   = (state == STATE_RECEIVING) || writer_receiving;
  assign searching   = search_running || search_busy;
  assign fitting     = (state == STATE_CORRELATING) || (state == STATE_FITTING) || corr_busy;
  assign pass_active = (state == STATE_PASS);
  assign busy        = (state != STATE_IDLE) || writer_receiving || searching || corr_busy;

endmodule
