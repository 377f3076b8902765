// ============================================================================
// efov_tb_frame_source.sv
// Frame stream source from case beats
// ============================================================================

module efov_tb_frame_source #(
  parameter int MAX_BEATS = 32768
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         frm_tvalid,
  output logic         frm_tuser,
  output logic         frm_tlast,
  output logic [127:0] frm_tdata,
  input  logic         frm_tready,
  input  int           passes_ended
);

  localparam int      FRAME_BEATS = 2048;
  // The beat after which the writer stores line 124, which starts a search
  localparam int      SEARCH_BEAT = 1999;
  // Outputs change 0.1 ns after the clk edge. The block takes some inputs
  // on gated clocks, which rise a delta after clk in a simulation without
  // delays, and must not see the new value at the same edge.
  localparam realtime DRIVE_DELAY = 0.1ns;

  logic [130:0] beats [0:MAX_BEATS-1];

  int          total;
  int          limit;
  int          gap_permille;
  int          accepted;
  longint      cycle;
  int          frame_beat;
  logic        frame_clean;
  longint      frame_first_cycle;
  int          ingest_max;
  int          ingest_frames;
  realtime     first_accept_time;
  longint      last_accept_cycle;
  logic        pass_has_tiles [$];
  int          frames_closed;
  longint      search_line_cycle;
  longint      tail_cycles [$];
  int          pause_beat;
  int          pause_cycles;
  int          pause_left;
  int unsigned errors;
  int unsigned hold_reported;

  initial begin
    frm_tvalid        = 1'b0;
    frm_tuser         = 1'b0;
    frm_tlast         = 1'b0;
    frm_tdata         = '0;
    total             = 0;
    limit             = 0;
    gap_permille      = 0;
    accepted          = 0;
    cycle             = 0;
    frame_beat        = -1;
    frame_clean       = 1'b0;
    frame_first_cycle = 0;
    ingest_max        = 0;
    ingest_frames     = 0;
    first_accept_time = 0.0;
    last_accept_cycle = 0;
    frames_closed     = 0;
    search_line_cycle = 0;
    pause_beat        = -1;
    pause_cycles      = 0;
    pause_left        = 0;
    errors            = 0;
    hold_reported     = 0;
  end

  // Passes that must end before frm_tready may rise again: one for each
  // clean frame taken so far whose pass has tiles.
  function automatic int passes_owed();
    int count;
    count = 0;
    for (int index = 0; index < frames_closed && index < pass_has_tiles.size(); index++) begin
      if (pass_has_tiles[index]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  // Bit 130 marks an entry that the file did not fill.
  task automatic load(input string path);
    for (int index = 0; index < MAX_BEATS; index++) begin
      beats[index] = {1'b1, 130'h0};
    end
    $readmemh(path, beats);
    total = 0;
    while (total < MAX_BEATS && beats[total][130] == 1'b0) begin
      total = total + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  // tvalid stays high with stable data until the beat is taken. Gaps are
  // inserted only between beats.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_tvalid    <= 1'b0;
      accepted      = 0;
      frame_beat    = -1;
      frame_clean   = 1'b0;
      frames_closed = 0;
      pause_left    = 0;
      tail_cycles.delete();
    end else begin
      cycle = cycle + 1;

      // a clean frame holds the stream from its last beat to its pass's end
      if (frm_tready && passes_owed() > passes_ended) begin
        if (hold_reported < 8) begin
          $display("[%0t] R1   frm_tready high before the pass of frame %0d ended", $time, frames_closed);
        end
        hold_reported = hold_reported + 1;
        errors        = errors + 1;
      end

      if (frm_tvalid && frm_tready) begin
        if (accepted == 0) begin
          first_accept_time = $realtime;
        end
        last_accept_cycle = cycle;

        // ingest time of clean frames
        if (frm_tuser) begin
          frame_beat        = 0;
          frame_clean       = 1'b1;
          frame_first_cycle = cycle;
        end else if (frame_beat >= 0) begin
          frame_beat = frame_beat + 1;
        end
        if (frame_beat == SEARCH_BEAT) begin
          search_line_cycle = cycle;
        end
        if (frame_beat >= 0 && frm_tlast != (frame_beat == FRAME_BEATS - 1)) begin
          frame_clean = 1'b0;
        end
        if (frame_beat == FRAME_BEATS - 1 || frm_tlast) begin
          if (frame_clean && frame_beat == FRAME_BEATS - 1) begin
            ingest_frames = ingest_frames + 1;
            frames_closed = frames_closed + 1;
            tail_cycles.push_back(cycle - search_line_cycle);
            if (cycle - frame_first_cycle + 1 > ingest_max) begin
              ingest_max = int'(cycle - frame_first_cycle + 1);
            end
          end
          frame_beat  = -1;
          frame_clean = 1'b0;
        end

        accepted = accepted + 1;
        frm_tvalid <= #(DRIVE_DELAY) 1'b0;
        if (accepted == pause_beat) begin
          pause_left = pause_cycles;
        end
      end

      // pause of the case after its beat
      if (pause_left > 0) begin
        pause_left = pause_left - 1;
      end else if (!(frm_tvalid && !frm_tready)) begin
        if (accepted < total && accepted < limit && ($urandom % 1000) >= gap_permille) begin
          frm_tvalid <= #(DRIVE_DELAY) 1'b1;
          frm_tlast  <= #(DRIVE_DELAY) beats[accepted][129];
          frm_tuser  <= #(DRIVE_DELAY) beats[accepted][128];
          frm_tdata  <= #(DRIVE_DELAY) beats[accepted][127:0];
        end else begin
          frm_tvalid <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

endmodule
