// ============================================================================
// efov_tb_tile_adapter.sv
// Tile memory adapter with output checks
// ============================================================================

module efov_tb_tile_adapter #(
  parameter int MAX_TILES       = 512,
  parameter int MAX_DESCRIPTORS = 8192,
  parameter int MAX_TLO_BEATS   = 65536,
  parameter int QUEUE_DEPTH     = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_ready,
  input  logic         frame_beat_taken,

  input  logic         dsc_tvalid,
  output logic         dsc_tready,
  input  logic [63:0]  dsc_tdata,

  output logic         tli_tvalid,
  output logic         tli_tlast,
  output logic [127:0] tli_tdata,
  input  logic         tli_tready,

  input  logic         tlo_tvalid,
  input  logic         tlo_tlast,
  input  logic [127:0] tlo_tdata,
  output logic         tlo_tready
);

  localparam int TILE_BEATS   = 128;
  localparam int MOSAIC_BEATS = MAX_TILES * TILE_BEATS;
  localparam int REPORT_LIMIT = 8;
  // Outputs change 0.1 ns after the clk edge. The block takes some inputs
  // on gated clocks, which rise a delta after clk in a simulation without
  // delays, and must not see the new value at the same edge.
  localparam realtime DRIVE_DELAY = 0.1ns;

  logic [127:0] mosaic          [0:MOSAIC_BEATS-1];
  logic [127:0] mosaic_initial  [0:MOSAIC_BEATS-1];
  logic [64:0]  expect_dsc      [0:MAX_DESCRIPTORS-1];
  logic [128:0] expect_tlo      [0:MAX_TLO_BEATS-1];

  // settings from the test
  int          cols;
  int          rows;
  int          latency_min;
  int          latency_max;
  int          dsc_stall_permille;
  int          tli_gap_permille;
  int          tlo_stall_permille;
  logic        reads_ahead;

  // expected streams
  int          dsc_total;
  int          tlo_total;
  int          dsc_count;
  int          tlo_count;
  int unsigned errors;
  int unsigned dsc_reported;
  int unsigned tlo_reported;
  int unsigned r1_reported;

  // descriptor queue, oldest at the head
  logic [63:0] queue_desc  [0:QUEUE_DEPTH-1];
  longint      queue_ready [0:QUEUE_DEPTH-1];
  int          queue_tile  [0:QUEUE_DEPTH-1];
  int          queue_beats [0:QUEUE_DEPTH-1];
  int          queue_ahead [0:QUEUE_DEPTH-1];
  int          queue_head;
  int          queue_count;

  // reads answered ahead of an unfinished write
  int          ahead_reads;
  int          ahead_beats_max;

  // pass measurement at the ports
  longint      cycle;
  int          outstanding;
  longint      pass_first_cycle;
  int          pass_count;
  int          pass_cycles_last;
  int          pass_cycles_max;
  realtime     pass_start_time;
  realtime     pass_end_time;
  logic        pass_active;
  int          passes_since_reset;
  int          passes_ended;

  initial begin
    dsc_tready         = 1'b0;
    tli_tvalid         = 1'b0;
    tli_tlast          = 1'b0;
    tli_tdata          = '0;
    tlo_tready         = 1'b0;
    cols               = 1;
    rows               = 1;
    latency_min        = 600;
    latency_max        = 600;
    dsc_stall_permille = 0;
    tli_gap_permille   = 0;
    tlo_stall_permille = 0;
    reads_ahead        = 1'b0;
    dsc_total          = 0;
    tlo_total          = 0;
    dsc_count          = 0;
    tlo_count          = 0;
    errors             = 0;
    dsc_reported       = 0;
    tlo_reported       = 0;
    r1_reported        = 0;
    queue_head         = 0;
    queue_count        = 0;
    ahead_reads        = 0;
    ahead_beats_max    = 0;
    cycle              = 0;
    outstanding        = 0;
    pass_first_cycle   = 0;
    pass_count         = 0;
    pass_cycles_last   = 0;
    pass_cycles_max    = 0;
    pass_start_time    = 0.0;
    pass_end_time      = 0.0;
    pass_active        = 1'b0;
    passes_since_reset = 0;
    passes_ended       = 0;
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // The top bit of each expected entry marks a line that the file did not
  // fill, which gives the entry count.
  // A case without mosaic_init.hex starts from an all-zero mosaic. The file
  // is looked for first, because a missing file would print a warning.
  task automatic load(input string case_dir);
    int file;
    for (int index = 0; index < MOSAIC_BEATS; index++) begin
      mosaic_initial[index] = '0;
    end
    file = $fopen({case_dir, "/mosaic_init.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({case_dir, "/mosaic_init.hex"}, mosaic_initial);
    end

    for (int index = 0; index < MAX_DESCRIPTORS; index++) begin
      expect_dsc[index] = {1'b1, 64'h0};
    end
    $readmemh({case_dir, "/expect_dsc.hex"}, expect_dsc);
    dsc_total = 0;
    while (dsc_total < MAX_DESCRIPTORS && expect_dsc[dsc_total][64] == 1'b0) begin
      dsc_total = dsc_total + 1;
    end

    for (int index = 0; index < MAX_TLO_BEATS; index++) begin
      expect_tlo[index] = {1'b1, 128'h0};
    end
    $readmemh({case_dir, "/expect_tlo.hex"}, expect_tlo);
    tlo_total = 0;
    while (tlo_total < MAX_TLO_BEATS && expect_tlo[tlo_total][128] == 1'b0) begin
      tlo_total = tlo_total + 1;
    end

    restore_mosaic();
  endtask

  task automatic restore_mosaic();
    for (int index = 0; index < MOSAIC_BEATS; index++) begin
      mosaic[index] = mosaic_initial[index];
    end
  endtask

  function automatic logic done();
    return dsc_count == dsc_total && tlo_count == tlo_total && queue_count == 0;
  endfunction

  function automatic int pick_latency();
    if (latency_max <= latency_min) begin
      return latency_min;
    end
    return latency_min + int'($urandom % (latency_max - latency_min + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Order of service
  // --------------------------------------------------------------------------

  function automatic int slot_of(input int position);
    return (queue_head + position) % QUEUE_DEPTH;
  endfunction

  function automatic logic is_write(input int slot);
    return queue_desc[slot][63];
  endfunction

  function automatic logic finished(input int slot);
    return queue_beats[slot] == TILE_BEATS;
  endfunction

  // In order, only the oldest descriptor is served. With reads_ahead the
  // oldest unfinished read and the oldest unfinished write are served side
  // by side, each in the order of its own kind, and an entry still waits
  // for an older unfinished entry of the other kind on the same tile.
  // Returns the slot, or -1 when no descriptor of that kind may move.
  function automatic int serving(input logic write);
    int slot;
    if (queue_count == 0) begin
      return -1;
    end
    if (!reads_ahead) begin
      return is_write(queue_head) == write ? queue_head : -1;
    end
    for (int position = 0; position < queue_count; position++) begin
      slot = slot_of(position);
      if (is_write(slot) == write && !finished(slot)) begin
        for (int older = 0; older < position; older++) begin
          if (is_write(slot_of(older)) != write && !finished(slot_of(older)) &&
              queue_tile[slot_of(older)] == queue_tile[slot]) begin
            return -1;
          end
        end
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic logic write_pending_before(input int slot);
    for (int position = 0; slot_of(position) != slot; position++) begin
      if (is_write(slot_of(position)) && !finished(slot_of(position))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic retire();
    while (queue_count > 0 && finished(queue_head)) begin
      queue_head  = (queue_head + 1) % QUEUE_DEPTH;
      queue_count = queue_count - 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // A compute reset clears the adapter with the block: the queue, read beats
  // not yet delivered and partly written tiles are dropped, and the mosaic
  // returns to its initial content because every test restarts its case.
  always @(posedge clk or negedge rst_n) begin
    int read_slot;
    int write_slot;
    if (!rst_n) begin
      dsc_tready  <= 1'b0;
      tli_tvalid  <= 1'b0;
      tlo_tready  <= 1'b0;
      queue_head  = 0;
      queue_count = 0;
      outstanding        = 0;
      pass_active        = 1'b0;
      passes_since_reset = 0;
      passes_ended       <= 0;
      dsc_count          = 0;
      tlo_count   = 0;
      restore_mosaic();
    end else begin
      cycle = cycle + 1;

      // the entries that moved beats at this edge
      read_slot  = serving(1'b0);
      write_slot = serving(1'b1);

      // descriptor taken
      if (dsc_tvalid && dsc_tready) begin
        if (dsc_count >= dsc_total) begin
          if (dsc_reported < REPORT_LIMIT) begin
            $display("[%0t] DSC  extra descriptor %016h", $time, dsc_tdata);
          end
          dsc_reported = dsc_reported + 1;
          errors       = errors + 1;
        end else if (dsc_tdata !== expect_dsc[dsc_count][63:0]) begin
          if (dsc_reported < REPORT_LIMIT) begin
            $display("[%0t] DSC  descriptor %0d is %016h, expected %016h",
                     $time, dsc_count, dsc_tdata, expect_dsc[dsc_count][63:0]);
          end
          dsc_reported = dsc_reported + 1;
          errors       = errors + 1;
        end
        dsc_count = dsc_count + 1;

        if (queue_count == QUEUE_DEPTH) begin
          $display("[%0t] DSC  adapter queue overflow", $time);
          errors = errors + 1;
        end else begin
          int slot;
          int tile;
          slot = slot_of(queue_count);
          tile = int'(dsc_tdata[55:48]) * cols + int'(dsc_tdata[47:40]);
          if (dsc_tdata[47:40] >= cols || dsc_tdata[55:48] >= rows || tile >= MAX_TILES) begin
            $display("[%0t] DSC  tile col %0d row %0d outside the mosaic", $time,
                     dsc_tdata[47:40], dsc_tdata[55:48]);
            errors = errors + 1;
            tile   = 0;
          end
          queue_desc[slot]  = dsc_tdata;
          queue_tile[slot]  = tile;
          queue_ready[slot] = cycle + pick_latency();
          queue_beats[slot] = 0;
          queue_ahead[slot] = 0;
          queue_count       = queue_count + 1;
        end

        if (!dsc_tdata[63]) begin
          if (outstanding == 0) begin
            pass_first_cycle = cycle;
            pass_start_time  = $realtime;
            pass_active      = 1'b1;
          end
          outstanding = outstanding + 1;
        end
      end

      // no frame beat from a pass's first descriptor to its last tile beat
      if (frame_ready && outstanding > 0) begin
        if (r1_reported < REPORT_LIMIT) begin
          $display("[%0t] R1   frm_tready high during a mosaic pass (beat taken %b)", $time, frame_beat_taken);
        end
        r1_reported = r1_reported + 1;
        errors      = errors + 1;
      end

      // read beat taken
      if (tli_tvalid && tli_tready && read_slot < 0) begin
        $display("[%0t] TLI  beat taken with no read to serve", $time);
        errors = errors + 1;
      end else if (tli_tvalid && tli_tready) begin
        if (write_pending_before(read_slot)) begin
          queue_ahead[read_slot] = queue_ahead[read_slot] + 1;
        end
        queue_beats[read_slot] = queue_beats[read_slot] + 1;
        tli_tvalid <= #(DRIVE_DELAY) 1'b0;
        if (finished(read_slot) && queue_ahead[read_slot] > 0) begin
          ahead_reads = ahead_reads + 1;
          if (queue_ahead[read_slot] > ahead_beats_max) begin
            ahead_beats_max = queue_ahead[read_slot];
          end
        end
      end

      // write beat taken
      if (tlo_tvalid && tlo_tready && write_slot < 0) begin
        $display("[%0t] TLO  beat taken with no write to serve", $time);
        errors = errors + 1;
      end else if (tlo_tvalid && tlo_tready) begin
        int address;
        int beat;
        beat    = queue_beats[write_slot];
        address = queue_tile[write_slot] * TILE_BEATS + beat;
        if (tlo_count >= tlo_total) begin
          if (tlo_reported < REPORT_LIMIT) begin
            $display("[%0t] TLO  extra beat %032h", $time, tlo_tdata);
          end
          tlo_reported = tlo_reported + 1;
          errors       = errors + 1;
        end else if (tlo_tdata !== expect_tlo[tlo_count][127:0]) begin
          if (tlo_reported < REPORT_LIMIT) begin
            $display("[%0t] TLO  beat %0d (tile beat %0d) is %032h, expected %032h",
                     $time, tlo_count, beat, tlo_tdata, expect_tlo[tlo_count][127:0]);
          end
          tlo_reported = tlo_reported + 1;
          errors       = errors + 1;
        end
        if (tlo_tlast !== (beat == TILE_BEATS - 1)) begin
          $display("[%0t] TLO  tlast %b on tile beat %0d", $time, tlo_tlast, beat);
          errors = errors + 1;
        end
        tlo_count                = tlo_count + 1;
        mosaic[address]          = tlo_tdata;
        queue_beats[write_slot]  = beat + 1;
        if (finished(write_slot)) begin
          outstanding = outstanding - 1;
          if (outstanding == 0) begin
            pass_count         = pass_count + 1;
            passes_since_reset = passes_since_reset + 1;
            passes_ended       <= passes_since_reset;
            pass_cycles_last = int'(cycle - pass_first_cycle);
            pass_end_time    = $realtime;
            pass_active      = 1'b0;
            if (pass_cycles_last > pass_cycles_max) begin
              pass_cycles_max = pass_cycles_last;
            end
          end
        end
      end

      retire();

      // next cycle's handshake outputs
      dsc_tready <= #(DRIVE_DELAY) ($urandom % 1000) >= dsc_stall_permille;

      read_slot  = serving(1'b0);
      write_slot = serving(1'b1);

      if (read_slot >= 0) begin
        if (!(tli_tvalid && !tli_tready)) begin
          if (cycle + 1 >= queue_ready[read_slot] && ($urandom % 1000) >= tli_gap_permille) begin
            tli_tvalid <= #(DRIVE_DELAY) 1'b1;
            tli_tlast  <= #(DRIVE_DELAY) queue_beats[read_slot] == TILE_BEATS - 1;
            tli_tdata  <= #(DRIVE_DELAY) mosaic[queue_tile[read_slot] * TILE_BEATS + queue_beats[read_slot]];
          end else begin
            tli_tvalid <= #(DRIVE_DELAY) 1'b0;
          end
        end
      end else begin
        tli_tvalid <= #(DRIVE_DELAY) 1'b0;
      end

      if (write_slot >= 0) begin
        tlo_tready <= #(DRIVE_DELAY) ($urandom % 1000) >= tlo_stall_permille;
      end else begin
        tlo_tready <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

endmodule
