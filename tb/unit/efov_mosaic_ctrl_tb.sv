// ============================================================================
// efov_mosaic_ctrl_tb.sv
// Mosaic unit test against the reference model
// ============================================================================

module efov_mosaic_ctrl_tb;

  // --------------------------------------------------------------------------
  // Sizes and test files
  // --------------------------------------------------------------------------

  localparam int READ_LATENCY = 600;
  localparam int MAX_PASSES   = 16;
  localparam int MAX_DSC      = 4096;
  localparam int MAX_TLO      = 131072;
  localparam int MOSAIC_BEATS = 20 * 20 * 128;
  localparam int TIMEOUT      = 80000;

  logic [63:0]  passes      [MAX_PASSES * 16];
  logic [31:0]  pass_count  [1];
  logic [255:0] frames      [2 * 1024];
  logic [127:0] mosaic      [MOSAIC_BEATS];
  logic [63:0]  expect_dsc  [MAX_DSC];
  logic [127:0] expect_tlo  [MAX_TLO];

  string cases;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                rst;
  logic                pass_start;
  logic                pass_done;
  logic signed [17:0]  warp_cos;
  logic signed [17:0]  warp_sin;
  logic signed [33:0]  warp_ku;
  logic signed [33:0]  warp_kv;
  logic [31:0]         pose_x;
  logic [31:0]         pose_y;
  logic [39:0]         cfg_base;
  logic [7:0]          cfg_cols;
  logic [7:0]          cfg_rows;
  logic                tile_clipped;
  logic [15:0]         pass_cycles;
  logic [4:0]          warp_latency;
  logic                wrp_re;
  logic [3:0][7:0]     wrp_addr;
  logic [3:0][255:0]   cur_word;
  logic                dsc_tvalid;
  logic                dsc_tready;
  logic [63:0]         dsc_tdata;
  logic                tli_tvalid;
  logic                tli_tready;
  logic [127:0]        tli_tdata;
  logic                tli_tlast;
  logic                tlo_tvalid;
  logic                tlo_tready;
  logic [127:0]        tlo_tdata;
  logic                tlo_tlast;

  always #1 clk = !clk;

  efov_mosaic_ctrl dut (
    .clk          (clk),
    .rst          (rst),
    .test_en      (1'b0),
    .pass_start   (pass_start),
    .pass_done    (pass_done),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_ku      (warp_ku),
    .warp_kv      (warp_kv),
    .pose_x       (pose_x),
    .pose_y       (pose_y),
    .cfg_base     (cfg_base),
    .cfg_cols     (cfg_cols),
    .cfg_rows     (cfg_rows),
    .tile_clipped (tile_clipped),
    .pass_cycles  (pass_cycles),
    .warp_latency (warp_latency),
    .wrp_re       (wrp_re),
    .wrp_addr     (wrp_addr),
    .cur_word     (cur_word),
    .dsc_tvalid   (dsc_tvalid),
    .dsc_tready   (dsc_tready),
    .dsc_tdata    (dsc_tdata),
    .tli_tvalid   (tli_tvalid),
    .tli_tready   (tli_tready),
    .tli_tdata    (tli_tdata),
    .tli_tlast    (tli_tlast),
    .tlo_tvalid   (tlo_tvalid),
    .tlo_tready   (tlo_tready),
    .tlo_tdata    (tlo_tdata),
    .tlo_tlast    (tlo_tlast)
  );

  // --------------------------------------------------------------------------
  // Frame store: data exactly two cycles after the read
  // --------------------------------------------------------------------------

  int               frame_index;
  logic             bank_read;
  logic [3:0][7:0]  bank_address;

  always_ff @(posedge clk) begin
    bank_read    <= wrp_re;
    bank_address <= wrp_addr;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read) begin
        cur_word[bank] <= frames[frame_index * 1024 + bank * 256 + int'(bank_address[bank])];
      end else begin
        cur_word[bank] <= {8{32'hBAD0_BAD0}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory adapter
  // --------------------------------------------------------------------------

  // Stall mode 0 serves descriptors strictly in order with every stream
  // ready; mode 1 adds random stalls on every stream; mode 2 serves reads
  // and writes apart, reads after a short latency and writes slowly, so that
  // a tile arrives while the old tile of its buffer still drains.

  longint unsigned cycle = 0;
  logic [63:0]     read_desc [$];
  longint unsigned read_time [$];
  int              read_order [$];
  logic [63:0]     write_desc [$];
  int              write_order [$];
  int              ops_done;
  int              ops_taken;
  logic            reading;
  int              read_tile;
  int              read_beat;
  longint unsigned read_start;
  int              read_latency;
  logic            writing;
  int              write_tile;
  int              write_beat;
  int              stall_mode;
  int              dsc_seen = 0;
  int              tlo_seen = 0;
  int              errors;
  int              stream_errors = 0;
  longint unsigned first_dsc_cycle;
  longint unsigned last_tlo_cycle;
  int              pass_dsc;
  int              pass_tlo;
  logic            read_done;
  logic            write_done;

  function automatic int tile_of(logic [63:0] descriptor);
    logic [39:0] offset;
    offset = descriptor[39:0] - cfg_base;
    return int'(offset >> 11);
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign read_latency = (stall_mode == 2) ? 40 : READ_LATENCY;
  assign read_done    = tli_tvalid && tli_tready && (read_beat == 127);
  assign write_done   = tlo_tvalid && tlo_tready && (write_beat == 127);

  always @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      writing    <= 1'b0;
      ops_done   <= 0;
      ops_taken  <= 0;
      tli_tvalid <= 1'b0;
      tlo_tready <= 1'b0;
      dsc_tready <= 1'b0;
    end else begin
      dsc_tready <= (stall_mode == 0) || ($urandom_range(0, 9) < 7);
      if (pass_start) begin
        pass_dsc <= 0;
        pass_tlo <= 0;
      end

      // Descriptors
      if (dsc_tvalid && dsc_tready) begin
        if (dsc_tdata !== expect_dsc[dsc_seen]) begin
          $display("ERROR descriptor %0d: got %h expected %h", dsc_seen, dsc_tdata,
                   expect_dsc[dsc_seen]);
          stream_errors <= stream_errors + 1;
        end
        if (pass_dsc == 0) begin
          first_dsc_cycle <= cycle;
        end
        dsc_seen  <= dsc_seen + 1;
        pass_dsc  <= pass_dsc + 1;
        ops_taken <= ops_taken + 1;
        if (dsc_tdata[63]) begin
          write_desc.push_back(dsc_tdata);
          write_order.push_back(ops_taken);
        end else begin
          read_desc.push_back(dsc_tdata);
          read_time.push_back(cycle);
          read_order.push_back(ops_taken);
        end
      end
      ops_done <= ops_done + int'(read_done) + int'(write_done);

      // Reads: first beat no earlier than the latency after acceptance
      if (!reading && (read_desc.size() != 0) &&
          ((stall_mode == 2) || ((read_order[0] == ops_done) && !writing))) begin
        reading    <= 1'b1;
        read_tile  <= tile_of(read_desc[0]);
        read_beat  <= 0;
        read_start <= read_time[0] + 64'(read_latency);
        void'(read_desc.pop_front());
        void'(read_time.pop_front());
        void'(read_order.pop_front());
      end
      if (reading) begin
        if (tli_tvalid && tli_tready) begin
          read_beat <= read_beat + 1;
        end
        if (read_done) begin
          reading    <= 1'b0;
          tli_tvalid <= 1'b0;
        end else if ((cycle + 1 >= read_start) && (!tli_tvalid || tli_tready)) begin
          if ((stall_mode != 1) || ($urandom_range(0, 9) < 8)) begin
            int beat;
            beat = (tli_tvalid && tli_tready) ? read_beat + 1 : read_beat;
            tli_tvalid <= 1'b1;
            tli_tdata  <= mosaic[read_tile * 128 + beat];
            tli_tlast  <= beat == 127;
          end else begin
            tli_tvalid <= 1'b0;
          end
        end
      end

      // Writes: compare and store
      if (!writing && (write_desc.size() != 0) &&
          ((stall_mode == 2) || ((write_order[0] == ops_done) && !reading))) begin
        writing    <= 1'b1;
        write_tile <= tile_of(write_desc[0]);
        write_beat <= 0;
        void'(write_desc.pop_front());
        void'(write_order.pop_front());
      end
      tlo_tready <= writing && !write_done &&
                    ((stall_mode == 0) || ($urandom_range(0, 9) < ((stall_mode == 2) ? 3 : 6)));
      if (tlo_tvalid && tlo_tready) begin
        if (!writing) begin
          $display("ERROR tile beat outside a write");
          stream_errors <= stream_errors + 1;
        end
        if (tlo_tdata !== expect_tlo[tlo_seen]) begin
          $display("ERROR tile beat %0d (tile %0d beat %0d): got %h expected %h", tlo_seen,
                   write_tile, write_beat, tlo_tdata, expect_tlo[tlo_seen]);
          stream_errors <= stream_errors + 1;
        end
        if (tlo_tlast != (write_beat == 127)) begin
          $display("ERROR tlast on beat %0d", write_beat);
          stream_errors <= stream_errors + 1;
        end
        mosaic[write_tile * 128 + write_beat] <= tlo_tdata;
        tlo_seen       <= tlo_seen + 1;
        pass_tlo       <= pass_tlo + 1;
        last_tlo_cycle <= cycle;
        write_beat     <= write_beat + 1;
        if (write_done) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // The fill-behind-drain interlock must have been exercised in mode 2
  int blocked_fills = 0;

  always_ff @(posedge clk) begin
    if (dut.u_port.fill_valid && dut.u_port.fill_blocked) begin
      blocked_fills <= blocked_fills + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Warp latency, measured outside the design
  // --------------------------------------------------------------------------

  longint unsigned issue_cycles [$];
  int              latency_worst = 0;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      latency_worst <= 0;
    end
    if (!rst) begin
      if (dut.u_warp.start_word) begin
        issue_cycles.push_back(cycle);
      end
      if (|dut.u_port.warp_write_select) begin
        int latency;
        latency = int'(cycle - issue_cycles.pop_front());
        if (latency > latency_worst) begin
          latency_worst <= latency;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  int clipped_seen = 0;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      clipped_seen <= 0;
    end else if (tile_clipped) begin
      clipped_seen <= clipped_seen + 1;
    end
  end

  initial begin
    int waited;
    int worst_cycles;
    int worst_tiles;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "cases";
    end
    $readmemh({cases, "/count.hex"}, pass_count);
    $readmemh({cases, "/passes.hex"}, passes);
    $readmemh({cases, "/frames.hex"}, frames);
    $readmemh({cases, "/mosaic.hex"}, mosaic);
    $readmemh({cases, "/expect_dsc.hex"}, expect_dsc);
    $readmemh({cases, "/expect_tlo.hex"}, expect_tlo);

    errors        = 0;
    worst_cycles  = 0;
    worst_tiles   = 0;
    stall_mode    = 0;
    frame_index   = 0;
    pass_start    = 1'b0;
    rst           = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    for (int pass = 0; pass < int'(pass_count[0]); pass++) begin
      int base;
      int tiles;
      int measured;
      base = pass * 16;
      @(negedge clk);
      warp_cos      = 18'(passes[base + 0]);
      warp_sin      = 18'(passes[base + 1]);
      warp_ku       = 34'(passes[base + 2]);
      warp_kv       = 34'(passes[base + 3]);
      pose_x        = 32'(passes[base + 4]);
      pose_y        = 32'(passes[base + 5]);
      cfg_base      = 40'(passes[base + 6]);
      cfg_cols      = 8'(passes[base + 7]);
      cfg_rows      = 8'(passes[base + 8]);
      frame_index   = int'(passes[base + 9]);
      stall_mode    = int'(passes[base + 13]);
      tiles          = int'(passes[base + 14]);
      @(negedge clk);
      pass_start = 1'b1;
      @(negedge clk);
      pass_start = 1'b0;
      waited = 0;
      while (!pass_done && (waited < TIMEOUT)) begin
        @(posedge clk);
        waited++;
      end
      @(posedge clk);
      if (waited >= TIMEOUT) begin
        $display("ERROR pass %0d: no pass_done after %0d cycles", pass, TIMEOUT);
        errors++;
        break;
      end
      if ((pass_dsc != int'(passes[base + 11])) || (pass_tlo != int'(passes[base + 12]))) begin
        $display("ERROR pass %0d: %0d descriptors and %0d beats, expected %0d and %0d", pass,
                 pass_dsc, pass_tlo, passes[base + 11], passes[base + 12]);
        errors++;
      end
      if ((clipped_seen != 0) != (passes[base + 10] != 0)) begin
        $display("ERROR pass %0d: tile_clipped %0d, expected %0d", pass, clipped_seen != 0,
                 passes[base + 10]);
        errors++;
      end
      measured = (tiles == 0) ? 0 : int'(last_tlo_cycle - first_dsc_cycle);
      if (int'(pass_cycles) != measured) begin
        $display("ERROR pass %0d: PASS_CYCLES %0d, measured %0d", pass, pass_cycles, measured);
        errors++;
      end
      if (int'(warp_latency) != latency_worst) begin
        $display("ERROR pass %0d: WARP_LATENCY %0d, measured %0d", pass, warp_latency,
                 latency_worst);
        errors++;
      end
      if (latency_worst > 17) begin
        $display("ERROR pass %0d: warp latency %0d above 17", pass, latency_worst);
        errors++;
      end
      if ((stall_mode == 0) && (tiles > worst_tiles)) begin
        worst_tiles  = tiles;
        worst_cycles = measured;
      end
      $display("pass %0d: %0d tiles, %0d cycles, warp latency %0d, stalls %0d", pass, tiles,
               pass_cycles, warp_latency, stall_mode);
    end

    errors += stream_errors;
    if (blocked_fills == 0) begin
      $display("ERROR no fill waited for a drain");
      errors++;
    end
    if (dsc_seen == 0) begin
      $display("ERROR no descriptors seen");
      errors++;
    end
    $display("fills held behind a drain: %0d cycles", blocked_fills);
    $display("FIGURE mosaic_cycles %0d (%0d tiles)", worst_cycles, worst_tiles);
    if (errors == 0) begin
      $display("PASS efov_mosaic_ctrl_tb: %0d descriptors, %0d tile beats", dsc_seen, tlo_seen);
    end else begin
      $display("FAIL efov_mosaic_ctrl_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
