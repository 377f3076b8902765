// ============================================================================
// efov_search_engine_tb.sv
// Frame writer, frame store and search engine unit testbench
// ============================================================================

module efov_search_engine_tb;

  parameter int    LANES  = 32;
  parameter string REFDIR = "ref";

  localparam int SEARCH_LIMIT = 262144 / LANES;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  int                cycle = 0;

  always #1 clk = ~clk;

  // ==========================================================================
  // Reference data
  // ==========================================================================

  logic [129:0] frame_beats [4096];
  logic [23:0]  best_ref    [64];
  logic [103:0] corr_ref    [64];
  logic [7:0]   pixel       [2][128][256];

  initial begin
    $readmemh({REFDIR, "/frames.hex"}, frame_beats);
    $readmemh({REFDIR, "/best.hex"}, best_ref);
    $readmemh({REFDIR, "/corr.hex"}, corr_ref);
    for (int f = 0; f < 2; f++) begin
      for (int b = 0; b < 2048; b++) begin
        for (int k = 0; k < 16; k++) begin
          pixel[f][b/16][16*(b%16)+k] = frame_beats[2048*f+b][8*k +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              frm_tvalid = 1'b0;
  logic              frm_tready;
  logic [127:0]      frm_tdata = '0;
  logic              frm_tuser = 1'b0;
  logic              frm_tlast = 1'b0;

  logic              accept_en = 1'b0;
  logic              write_set = 1'b0;
  logic              cur_set = 1'b0;
  logic              frame_start;
  logic              rows_ready;
  logic              frame_complete;
  logic              frame_abort;
  logic              frame_error;
  logic              receiving;

  logic              wr_next;
  logic              wr_valid;
  logic              wr_set;
  logic              wr_line_odd;
  logic [7:0]        wr_addr;
  logic [255:0]      wr_even;
  logic [255:0]      wr_odd;

  logic [3:0]        search_cur_re;
  logic [3:0][7:0]   search_cur_addr;
  logic [3:0]        search_prev_re;
  logic [3:0][7:0]   search_prev_addr;
  logic              wrp_re = 1'b0;
  logic [3:0][7:0]   wrp_addr = '0;
  logic [3:0][255:0] cur_word;
  logic [3:0][255:0] prev_word;

  logic              search_start = 1'b0;
  logic              search_cancel = 1'b0;
  logic              search_done;
  logic              search_busy;
  logic              corr_start = 1'b0;
  logic              corr_done;
  logic              corr_busy;
  logic              best_valid;
  logic [5:0]        best_patch;
  logic [7:0]        best_index;
  logic [15:0]       best_sad;
  logic              corr_valid;
  logic [5:0]        corr_patch;
  logic [4:0]        corr_dy;
  logic [4:0]        corr_dx;
  logic [15:0]       corr_sp;
  logic [15:0]       corr_sq;
  logic [23:0]       corr_spp;
  logic [23:0]       corr_sqq;
  logic [23:0]       corr_spq;

  efov_frame_writer u_writer (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .frm_tvalid     (frm_tvalid),
    .frm_tready     (frm_tready),
    .frm_tdata      (frm_tdata),
    .frm_tuser      (frm_tuser),
    .frm_tlast      (frm_tlast),
    .accept_en      (accept_en),
    .write_set      (write_set),
    .frame_start    (frame_start),
    .rows_ready     (rows_ready),
    .frame_complete (frame_complete),
    .frame_abort    (frame_abort),
    .frame_error    (frame_error),
    .receiving      (receiving),
    .wr_next        (wr_next),
    .wr_valid       (wr_valid),
    .wr_set         (wr_set),
    .wr_line_odd    (wr_line_odd),
    .wr_addr        (wr_addr),
    .wr_even        (wr_even),
    .wr_odd         (wr_odd)
  );

  efov_frame_store u_store (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .cur_set          (cur_set),
    .wr_valid         (wr_valid),
    .wr_set           (wr_set),
    .wr_line_odd      (wr_line_odd),
    .wr_addr          (wr_addr),
    .wr_even          (wr_even),
    .wr_odd           (wr_odd),
    .search_cur_re    (search_cur_re),
    .search_cur_addr  (search_cur_addr),
    .search_prev_re   (search_prev_re),
    .search_prev_addr (search_prev_addr),
    .wrp_re           (wrp_re),
    .wrp_addr         (wrp_addr),
    .cur_word         (cur_word),
    .prev_word        (prev_word)
  );

  efov_search_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .search_start     (search_start),
    .search_cancel    (search_cancel),
    .search_done      (search_done),
    .search_busy      (search_busy),
    .corr_start       (corr_start),
    .corr_done        (corr_done),
    .corr_busy        (corr_busy),
    .wr_next          (wr_next),
    .search_cur_re    (search_cur_re),
    .search_cur_addr  (search_cur_addr),
    .search_prev_re   (search_prev_re),
    .search_prev_addr (search_prev_addr),
    .cur_word         (cur_word),
    .prev_word        (prev_word),
    .best_valid       (best_valid),
    .best_patch       (best_patch),
    .best_index       (best_index),
    .best_sad         (best_sad),
    .corr_valid       (corr_valid),
    .corr_patch       (corr_patch),
    .corr_dy          (corr_dy),
    .corr_dx          (corr_dx),
    .corr_sp          (corr_sp),
    .corr_sq          (corr_sq),
    .corr_spp         (corr_spp),
    .corr_sqq         (corr_sqq),
    .corr_spq         (corr_spq)
  );

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // Stream source, never stalls while it has beats
  // ==========================================================================

  logic [129:0] source [$];
  int           last_beat_cycle = 0;
  int           beats_taken = 0;
  bit           source_gaps = 1'b0;
  int unsigned  gap_state = 32'h1234_5678;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (frm_tvalid && frm_tready) begin
      beats_taken <= beats_taken + 1;
      if (frm_tlast) begin
        last_beat_cycle <= cycle;
      end
      void'(source.pop_front());
    end
  end

  // With source_gaps set, about one cycle in four has no beat. A beat that
  // waits for frm_tready stays valid.
  always @(negedge clk) begin
    gap_state = gap_state * 1103515245 + 12345;
    if (!(frm_tvalid && !frm_tready)) begin
      frm_tvalid = (source.size() > 0) && !(source_gaps && gap_state[17:16] == 2'd0);
    end
    if (source.size() > 0) begin
      {frm_tlast, frm_tuser, frm_tdata} = source[0];
    end
  end

  // Frame f, beats first .. last; force_last puts tlast on the final beat
  task automatic queue_frame(input int f, input int first, input int last, input int tlast_mode);
    for (int b = first; b <= last; b++) begin
      logic [129:0] beat;
      beat = frame_beats[2048*f+b];
      if (tlast_mode == 1 && b == last) begin
        beat[129] = 1'b1;
      end
      if (tlast_mode == 2) begin
        beat[129] = 1'b0;
      end
      source.push_back(beat);
    end
  endtask

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  bit  search_enable = 1'b0;
  bit  corr_enable = 1'b0;
  int  n_start = 0;
  int  n_rows = 0;
  int  n_complete = 0;
  int  n_abort = 0;
  int  n_error = 0;
  int  n_search_done = 0;
  int  n_corr_done = 0;
  int  n_best = 0;
  int  n_corr = 0;
  int  search_done_cycle = 0;
  int  best_errors = 0;
  int  corr_errors = 0;
  int  order_errors = 0;
  int  ready_after_last = 0;
  int  pulse_errors = 0;

  always @(posedge clk) begin
    search_start  <= rows_ready && search_enable;
    corr_start    <= search_done && corr_enable;
    search_cancel <= frame_abort;

    if (frame_start) begin
      accept_en <= 1'b0;
      n_start   <= n_start + 1;
    end
    if (rows_ready) n_rows <= n_rows + 1;
    if (frame_complete) n_complete <= n_complete + 1;
    if (frame_abort) n_abort <= n_abort + 1;
    if (frame_error) n_error <= n_error + 1;
    if (corr_done) n_corr_done <= n_corr_done + 1;
    if (search_done) begin
      n_search_done     <= n_search_done + 1;
      search_done_cycle <= cycle;
    end

    // rows_ready and frame_complete come with the write of line 124 and 127,
    // samples 192 to 255
    if (rows_ready && !(wr_valid && wr_addr == {6'd62, 2'd3} && !wr_line_odd)) begin
      pulse_errors <= pulse_errors + 1;
    end
    if (frame_complete && !(wr_valid && wr_addr == {6'd63, 2'd3} && wr_line_odd)) begin
      pulse_errors <= pulse_errors + 1;
    end

    // frm_tready must fall right after a frame's last beat
    if (cycle == last_beat_cycle + 1 && last_beat_cycle != 0 && frm_tready) begin
      ready_after_last <= ready_after_last + 1;
    end

    if (best_valid) begin
      n_best <= n_best + 1;
      if ({best_sad, best_index} != best_ref[best_patch]) begin
        best_errors <= best_errors + 1;
        $display("best patch %0d: got sad %0d index %0d, expected sad %0d index %0d", best_patch,
                 best_sad, best_index, best_ref[best_patch][23:8], best_ref[best_patch][7:0]);
      end
    end

    if (corr_valid) begin
      n_corr <= n_corr + 1;
      if (corr_patch != 6'(n_corr)) begin
        order_errors <= order_errors + 1;
      end
      if ({corr_sp, corr_sq, corr_spp, corr_sqq, corr_spq} != corr_ref[corr_patch]
          || corr_dy != 5'(best_ref[corr_patch][7:4]) - 5'd8
          || corr_dx != 5'(best_ref[corr_patch][3:0]) - 5'd8) begin
        corr_errors <= corr_errors + 1;
        $display("corr patch %0d: got %h dy %0d dx %0d, expected %h", corr_patch,
                 {corr_sp, corr_sq, corr_spp, corr_sqq, corr_spq}, $signed(corr_dy), $signed(corr_dx),
                 corr_ref[corr_patch]);
      end
    end
  end

  task automatic clear_counts();
    n_start = 0;
    n_rows = 0;
    n_complete = 0;
    n_abort = 0;
    n_error = 0;
    n_search_done = 0;
    n_corr_done = 0;
    n_best = 0;
    n_corr = 0;
    best_errors = 0;
    corr_errors = 0;
    order_errors = 0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits for the stream to drain and, when the correlation is enabled, for
  // its last record
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((source.size() > 0 || receiving || (corr_enable && n_corr_done == 0)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(60);
  endtask

  // ==========================================================================
  // Read back one set through the warp port
  // ==========================================================================

  task automatic read_back(input int f, input logic set, input string what);
    int errors;
    logic [7:0] addr_pipe [3];
    logic       valid_pipe [3];
    errors = 0;
    @(negedge clk);
    cur_set = set;
    for (int k = 0; k < 3; k++) begin
      valid_pipe[k] = 1'b0;
    end
    for (int a = 0; a < 256 + 2; a++) begin
      @(negedge clk);
      // compare the read issued two cycles ago
      if (valid_pipe[1]) begin
        for (int p = 0; p < 4; p++) begin
          for (int m = 0; m < 32; m++) begin
            int line;
            int sample;
            line   = 2 * int'(addr_pipe[1][7:2]) + p / 2;
            sample = 64 * int'(addr_pipe[1][1:0]) + 2 * m + p % 2;
            if (cur_word[p][8*m +: 8] != pixel[f][line][sample]) begin
              errors++;
            end
          end
        end
      end
      valid_pipe[1] = valid_pipe[0];
      addr_pipe[1]  = addr_pipe[0];
      wrp_re        = (a < 256);
      for (int p = 0; p < 4; p++) begin
        wrp_addr[p] = 8'(a);
      end
      valid_pipe[0] = wrp_re;
      addr_pipe[0]  = 8'(a);
    end
    @(negedge clk);
    wrp_re = 1'b0;
    check(errors == 0, $sformatf("%s: %0d samples differ", what, errors));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic run_search_frame(input string what, input bit gaps);
    int search_cycles;
    clear_counts();
    @(negedge clk);
    write_set     = 1'b1;
    cur_set       = 1'b1;
    search_enable = 1'b1;
    corr_enable   = 1'b1;
    accept_en     = 1'b1;
    source_gaps   = gaps;
    queue_frame(1, 0, 2047, 0);
    wait_idle(80000);
    source_gaps   = 1'b0;
    search_cycles = search_done_cycle - last_beat_cycle;
    $display("%s: search_cycles %0d (limit %0d), best %0d, records %0d", what, search_cycles,
             SEARCH_LIMIT, n_best, n_corr);
    check(n_start == 1 && n_complete == 1 && n_abort == 0 && n_error == 0 && n_rows == 1,
          $sformatf("%s: writer pulses %0d %0d %0d %0d %0d", what, n_start, n_complete, n_abort,
                    n_error, n_rows));
    check(n_search_done == 1, $sformatf("%s: %0d search_done pulses", what, n_search_done));
    check(gaps || search_cycles <= SEARCH_LIMIT, $sformatf("%s: search took %0d cycles after the last beat",
          what, search_cycles));
    check(n_best == 64 && best_errors == 0, $sformatf("%s: %0d best results, %0d wrong", what,
          n_best, best_errors));
    check(n_corr == 64 && corr_errors == 0 && order_errors == 0,
          $sformatf("%s: %0d records, %0d wrong, %0d out of order", what, n_corr, corr_errors,
                    order_errors));
    check(n_corr_done == 1, $sformatf("%s: %0d corr_done pulses", what, n_corr_done));
  endtask

  initial begin
    wait_cycles(10);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(5);
    check(frm_tready == 1'b0, "frm_tready high without accept_en");

    // First frame into set 0, no search
    @(negedge clk);
    write_set = 1'b0;
    cur_set   = 1'b0;
    accept_en = 1'b1;
    queue_frame(0, 0, 2047, 0);
    wait_idle(10000);
    check(n_start == 1 && n_complete == 1 && n_abort == 0 && n_error == 0,
          "first frame pulses");
    check(beats_taken == 2048, $sformatf("first frame took %0d beats", beats_taken));
    check(ready_after_last == 0, "frm_tready high after the last beat");
    read_back(0, 1'b0, "first frame in set 0");

    // Second frame into set 1, searched against set 0
    run_search_frame("search", 1'b0);
    read_back(1, 1'b1, "second frame in set 1");
    check(ready_after_last == 0, "frm_tready high after the last beat");

    // Search cancelled by a frame cut short after the early start
    clear_counts();
    @(negedge clk);
    accept_en = 1'b1;
    queue_frame(1, 0, 2009, 1);
    wait_cycles(12000);
    check(n_abort == 1 && n_error == 1 && n_complete == 0, "short frame aborts");
    check(n_rows == 1 && n_search_done == 0 && n_corr == 0,
          $sformatf("cancelled search: rows %0d done %0d records %0d", n_rows, n_search_done,
                    n_corr));
    check(!search_busy, "search still busy after cancel");

    // The same set is written again and searched in full
    run_search_frame("search after cancel", 1'b0);

    // Source with gaps: the writer and the early search see holes in the stream
    run_search_frame("search with source gaps", 1'b1);

    // Malformed frames, no search
    @(negedge clk);
    search_enable = 1'b0;
    corr_enable   = 1'b0;
    write_set     = 1'b0;
    accept_en     = 1'b1;

    clear_counts();
    source.push_back({1'b0, 1'b0, 128'h5a});
    wait_cycles(20);
    check(n_error == 1 && n_start == 0 && !receiving, "idle beat without tuser");

    clear_counts();
    @(negedge clk);
    accept_en = 1'b1;
    queue_frame(0, 0, 99, 0);
    queue_frame(1, 0, 2047, 0);
    wait_idle(10000);
    check(n_start == 2 && n_abort == 1 && n_error == 1 && n_complete == 1,
          $sformatf("restart by tuser: start %0d abort %0d error %0d complete %0d", n_start,
                    n_abort, n_error, n_complete));
    read_back(1, 1'b0, "restarted frame in set 0");

    clear_counts();
    @(negedge clk);
    accept_en = 1'b1;
    queue_frame(0, 0, 499, 1);
    wait_idle(10000);
    check(n_start == 1 && n_abort == 1 && n_error == 1 && n_complete == 0 && n_rows == 0,
          "early tlast");

    clear_counts();
    @(negedge clk);
    accept_en = 1'b1;
    queue_frame(0, 0, 2047, 2);
    wait_idle(10000);
    check(n_start == 1 && n_abort == 1 && n_error == 1 && n_complete == 0 && n_rows == 1,
          "missing tlast");

    clear_counts();
    @(negedge clk);
    accept_en = 1'b1;
    source.push_back({1'b1, 1'b1, 128'h0});
    wait_cycles(20);
    check(n_error == 1 && n_start == 0 && n_abort == 0 && !receiving, "one-beat frame");

    // No acceptance without accept_en while idle
    @(negedge clk);
    accept_en = 1'b0;
    wait_cycles(3);
    source.push_back({1'b0, 1'b1, 128'h0});
    wait_cycles(20);
    check(source.size() == 1, "beat accepted without accept_en");

    check(pulse_errors == 0, $sformatf("%0d pulses apart from their bank write", pulse_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit testbench failed");
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "time-out");
  end

endmodule
