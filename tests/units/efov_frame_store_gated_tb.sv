// ============================================================================
// efov_frame_store_gated_tb.sv
// Unit bench of the frame store with gated banks
// ============================================================================

module efov_frame_store_gated_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD       = 1000;
  localparam int DRIVE_DELAY  = 100;
  localparam int SAMPLE_AHEAD = 100;
  localparam int SETTLE       = 50;
  localparam int REPORT_LIMIT = 8;
  localparam int CLOSED_GAP   = 20;
  localparam int ADDRESS_TRY  = 6;

  typedef logic [255:0] word_t;

  logic                clk              = 1'b0;
  logic                rst              = 1'b1;
  logic                test_en          = 1'b0;
  logic                cur_set          = 1'b0;
  logic                wr_valid         = 1'b0;
  logic                wr_set           = 1'b0;
  logic                wr_line_odd      = 1'b0;
  logic [7:0]          wr_addr          = '0;
  word_t               wr_even          = '0;
  word_t               wr_odd           = '0;
  logic [3:0]          search_cur_re    = '0;
  logic [3:0][7:0]     search_cur_addr  = '0;
  logic [3:0]          search_prev_re   = '0;
  logic [3:0][7:0]     search_prev_addr = '0;
  logic                wrp_re           = 1'b0;
  logic [3:0][7:0]     wrp_addr         = '0;
  logic [3:0][255:0]   cur_word;
  logic [3:0][255:0]   prev_word;

  always #(PERIOD / 2) clk = !clk;

  efov_frame_store dut (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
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

  // ==========================================================================
  // Gated bank clock edges
  // ==========================================================================

  int unsigned bank_edges [8];

  for (genvar b = 0; b < 8; b++) begin : g_edges
    always @(posedge dut.bank_clk[b]) bank_edges[b]++;
  end

  // ==========================================================================
  // Error classes
  // ==========================================================================

  typedef enum int {DATA, CLOCK, TEST, BENCH, SWAP, COLLIDE, CLASSES} check_t;

  string       class_name [CLASSES] = '{"data", "clock", "test", "bench", "swap", "collide"};
  int unsigned class_errors [CLASSES];
  int unsigned cycle = 0;

  function automatic void fail(input check_t kind, input string message);
    class_errors[kind]++;
    if (class_errors[kind] <= REPORT_LIMIT) begin
      $display("ERROR %s cycle %0d: %s", class_name[kind], cycle, message);
    end
  endfunction

  // ==========================================================================
  // Reference memory
  // ==========================================================================

  // Kept as samples of two frames, and mapped to bank words as the frame
  // store's bank mapping gives them
  logic [7:0] samples [2][128][256];
  bit         written [2][128][4];
  bit         written_as_cur [2][128][4];

  function automatic int line_of(input int position, input logic [7:0] address);
    return {address[7:2], position[1]};
  endfunction

  function automatic bit known(input int set, input int position, input logic [7:0] address);
    return written[set][line_of(position, address)][address[1:0]];
  endfunction

  function automatic word_t expected_word(input int set, input int position, input logic [7:0] address);
    int line = line_of(position, address);
    for (int lane = 0; lane < 32; lane++) begin
      expected_word[8*lane +: 8] = samples[set][line][64 * address[1:0] + 2 * lane + position[0]];
    end
  endfunction

  function automatic void store_write(input int set, input logic line_odd, input logic [7:0] address,
                                     input word_t even, input word_t odd);
    int line = {address[7:2], line_odd};
    for (int lane = 0; lane < 32; lane++) begin
      samples[set][line][64 * address[1:0] + 2 * lane]     = even[8*lane +: 8];
      samples[set][line][64 * address[1:0] + 2 * lane + 1] = odd[8*lane +: 8];
    end
    written[set][line][address[1:0]]        = 1'b1;
    written_as_cur[set][line][address[1:0]] = (set == cur_set);
  endfunction

  function automatic bit role_changed(input int set, input int position, input logic [7:0] address);
    return written_as_cur[set][line_of(position, address)][address[1:0]] != (set == cur_set);
  endfunction

  // ==========================================================================
  // Read pipeline and bank accesses
  // ==========================================================================

  typedef struct {
    bit         cur_check  [4];
    bit         prev_check [4];
    word_t      cur_expect [4];
    word_t      prev_expect [4];
    logic [7:0] cur_address [4];
    logic [7:0] prev_address [4];
    bit         prev_collide [4];
    bit         set;
    int         swap_delay;
    bit         swap_warp;
  } reads_t;

  reads_t      pipe [2];
  bit [7:0]    access;
  bit          test_seen;
  int unsigned last_access [8];
  bit          last_role_cur [8];
  bit          accessed [8];

  int unsigned writes             = 0;
  int unsigned reads_checked      = 0;
  int unsigned reads_after_closed = 0;
  int unsigned reads_across_swap  = 0;
  int unsigned banks_across_swap  = 0;
  int unsigned test_cycles        = 0;
  int unsigned last_read_cycle    = 0;
  int unsigned swaps              = 0;
  int unsigned collisions         = 0;
  int unsigned swap_reads         = 0;

  // Set by the swap and collision phases for the reads of the next step
  int          swap_delay         = -1;
  bit          swap_warp          = 1'b0;
  bit          collide_allowed    = 1'b0;

  // Swap reads by delay, reader (search, warp) and bank, and collisions by bank
  int unsigned swap_checks [3][2][8];
  int unsigned collide_banks [8];

  // Reads by set, position and reader (current-set search, warp, previous-set search)
  int unsigned position_reads [2][4][3];

  // The stimulus of one cycle is read back from the ports before the edge
  // that takes it. The reads of that cycle are checked at the same point
  // two cycles later, and the bank clock edges are counted from one settle
  // point after an edge to the next.
  task automatic step();
    int unsigned edges_before [8];
    reads_t      reads;

    foreach (edges_before[b]) edges_before[b] = bank_edges[b];

    #(PERIOD - DRIVE_DELAY - SAMPLE_AHEAD);
    check_reads(pipe[1]);
    reads = take_stimulus();
    pipe[1] = pipe[0];
    pipe[0] = reads;

    #(SAMPLE_AHEAD + SETTLE);
    cycle++;
    for (int b = 0; b < 8; b++) begin
      int unsigned edges = bank_edges[b] - edges_before[b];
      if (test_seen) begin
        if (edges != 1) begin
          fail(TEST, $sformatf("test_en high, bank %0d clock had %0d edges in one cycle", b, edges));
        end
      end else if (edges != access[b]) begin
        fail(CLOCK, $sformatf("bank %0d clock had %0d edges in a cycle %s access", b, edges,
                              access[b] ? "with an" : "without"));
      end
    end

    #(DRIVE_DELAY - SETTLE);
  endtask

  // Reads the ports as driven for the coming edge, works out which banks
  // the cycle accesses and what each read must return, and then applies
  // the write to the reference.
  function automatic reads_t take_stimulus();
    reads_t    reads;
    bit [7:0]  written_banks = '0;
    bit [7:0]  read_banks    = '0;
    int        cur           = cur_set;
    int        prev          = !cur_set;

    test_seen = test_en;
    if (test_en) begin
      test_cycles++;
    end
    reads.set        = cur_set;
    reads.swap_delay = swap_delay;
    reads.swap_warp  = swap_warp;

    if (wr_valid) begin
      written_banks[4 * wr_set + 2 * wr_line_odd]     = 1'b1;
      written_banks[4 * wr_set + 2 * wr_line_odd + 1] = 1'b1;
    end

    for (int position = 0; position < 4; position++) begin
      bit         cur_read  = wrp_re || search_cur_re[position];
      logic [7:0] cur_addr  = wrp_re ? wrp_addr[position] : search_cur_addr[position];
      bit         prev_read = search_prev_re[position];

      reads.cur_check[position]    = 1'b0;
      reads.prev_check[position]   = 1'b0;
      reads.prev_collide[position] = 1'b0;
      if (cur_read) begin
        read_banks[4 * cur + position] = 1'b1;
        reads.cur_address[position]    = cur_addr;
        position_reads[cur][position][wrp_re ? 1 : 0]++;
        if (known(cur, position, cur_addr)) begin
          reads_across_swap += role_changed(cur, position, cur_addr);
          reads.cur_check[position]  = 1'b1;
          reads.cur_expect[position] = expected_word(cur, position, cur_addr);
        end
      end
      // A read that meets a write of its bank returns the word at the
      // writer's address from before the write
      if (prev_read && written_banks[4 * prev + position]) begin
        read_banks[4 * prev + position] = 1'b1;
        reads.prev_address[position]    = wr_addr;
        reads.prev_collide[position]    = 1'b1;
        collisions++;
        collide_banks[4 * prev + position]++;
        if (known(prev, position, wr_addr)) begin
          reads.prev_check[position]  = 1'b1;
          reads.prev_expect[position] = expected_word(prev, position, wr_addr);
        end
      end else if (prev_read) begin
        read_banks[4 * prev + position] = 1'b1;
        reads.prev_address[position]    = search_prev_addr[position];
        position_reads[prev][position][2]++;
        if (known(prev, position, search_prev_addr[position])) begin
          reads_across_swap += role_changed(prev, position, search_prev_addr[position]);
          reads.prev_check[position]  = 1'b1;
          reads.prev_expect[position] = expected_word(prev, position, search_prev_addr[position]);
        end
      end
    end

    // Bench rules: a write shares no bank with a read outside the collision
    // phase, which meets only previous-set reads, and the warp and the
    // current-set search never read in the same cycle
    if (|(written_banks & read_banks & ~(collide_allowed ? 8'h0F << (4 * prev) : 8'h00))) begin
      fail(BENCH, $sformatf("write and read of one bank, banks %b and %b", written_banks, read_banks));
    end
    if (wrp_re && |search_cur_re) begin
      fail(BENCH, "warp and current-set search read together");
    end

    for (int b = 0; b < 8; b++) begin
      if (read_banks[b]) begin
        if (cycle - last_access[b] >= CLOSED_GAP) begin
          reads_after_closed++;
        end
        if (accessed[b] && last_role_cur[b] != (b / 4 == cur)) begin
          banks_across_swap++;
        end
      end
      if (read_banks[b] || written_banks[b]) begin
        last_access[b]   = cycle;
        last_role_cur[b] = (b / 4 == cur);
        accessed[b]      = 1'b1;
      end
    end
    access = written_banks | read_banks;
    if (|read_banks) begin
      last_read_cycle = cycle;
    end

    if (wr_valid) begin
      store_write(wr_set, wr_line_odd, wr_addr, wr_even, wr_odd);
      writes++;
    end
    return reads;
  endfunction

  // The selects follow cur_set of the cycle that delivers the word, so
  // after a swap in flight a word comes out at the output of its set's new
  // role.
  task automatic check_reads(input reads_t reads);
    bit     moved = (cur_set != reads.set);
    check_t kind  = reads.swap_delay >= 0 ? SWAP : DATA;

    for (int position = 0; position < 4; position++) begin
      int bank;

      if (reads.cur_check[position]) begin
        word_t seen = moved ? prev_word[position] : cur_word[position];
        bank = 4 * reads.set + position;
        reads_checked++;
        if (reads.swap_delay >= 0) begin
          swap_checks[reads.swap_delay][reads.swap_warp][bank]++;
          swap_reads++;
        end
        if (seen !== reads.cur_expect[position]) begin
          fail(kind, $sformatf("%s[%0d] of bank %0d word %0d reads %h, expected %h%s",
                               moved ? "prev_word" : "cur_word", position, bank, reads.cur_address[position],
                               seen[63:0], reads.cur_expect[position][63:0],
                               reads.swap_delay < 0 ? "" : $sformatf(" (%s read, swap delay %0d)",
                                                                     reads.swap_warp ? "warp" : "search",
                                                                     reads.swap_delay)));
        end
      end

      if (reads.prev_check[position]) begin
        word_t seen = moved ? cur_word[position] : prev_word[position];
        bank = 4 * !reads.set + position;
        reads_checked++;
        if (reads.swap_delay >= 0) begin
          swap_checks[reads.swap_delay][0][bank]++;
          swap_reads++;
        end
        if (seen !== reads.prev_expect[position]) begin
          fail(reads.prev_collide[position] ? COLLIDE : kind,
               $sformatf("%s[%0d] of bank %0d word %0d reads %h, expected %h%s",
                         moved ? "cur_word" : "prev_word", position, bank, reads.prev_address[position],
                         seen[63:0], reads.prev_expect[position][63:0],
                         reads.prev_collide[position] ? " (read met a write)" :
                         reads.swap_delay < 0 ? "" : $sformatf(" (swap delay %0d)", reads.swap_delay)));
        end
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic word_t random_word();
    for (int part = 0; part < 8; part++) begin
      random_word[32*part +: 32] = $urandom;
    end
  endfunction

  // Addresses and write data move in every cycle, with or without access
  task automatic clear_inputs();
    wr_valid       = 1'b0;
    wr_set         = $urandom_range(1);
    wr_line_odd    = $urandom_range(1);
    wr_addr        = $urandom;
    wr_even        = random_word();
    wr_odd         = random_word();
    search_cur_re  = '0;
    search_prev_re = '0;
    wrp_re         = 1'b0;
    for (int position = 0; position < 4; position++) begin
      search_cur_addr[position]  = $urandom;
      search_prev_addr[position] = $urandom;
      wrp_addr[position]         = $urandom;
    end
  endtask

  task automatic put_write(input int set, input int line, input int chunk);
    wr_valid    = 1'b1;
    wr_set      = set;
    wr_line_odd = line[0];
    wr_addr     = {line[6:1], chunk[1:0]};
  endtask

  // An address of the position whose word is written, if one is found
  function automatic logic [7:0] pick_address(input int set, input int position);
    logic [7:0] address = $urandom;
    for (int attempt = 0; attempt < ADDRESS_TRY && !known(set, position, address); attempt++) begin
      address = $urandom;
    end
    return address;
  endfunction

  // Search reads that the write of the cycle allows
  task automatic put_search(input int cur_permille, input int prev_permille);
    bit cur_allowed = !wrp_re && !(wr_valid && wr_set == cur_set);
    for (int position = 0; position < 4; position++) begin
      bit written_here = wr_valid && wr_line_odd == position[1];
      if (cur_allowed && !(written_here && wr_set == cur_set) && $urandom_range(999) < cur_permille) begin
        search_cur_re[position]   = 1'b1;
        search_cur_addr[position] = pick_address(cur_set, position);
      end
      if (!(written_here && wr_set != cur_set) && $urandom_range(999) < prev_permille) begin
        search_prev_re[position]   = 1'b1;
        search_prev_addr[position] = pick_address(!cur_set, position);
      end
    end
  endtask

  // Both words of a current-set write, read in the next cycle
  task automatic put_word_read(input int line, input int chunk);
    for (int position = 2 * line[0]; position < 2 * line[0] + 2; position++) begin
      search_cur_re[position]   = 1'b1;
      search_cur_addr[position] = {line[6:1], chunk[1:0]};
    end
  endtask

  task automatic put_warp();
    if (!wr_valid && search_cur_re == '0) begin
      wrp_re = 1'b1;
      for (int position = 0; position < 4; position++) begin
        wrp_addr[position] = pick_address(cur_set, position);
      end
    end
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) begin
      clear_inputs();
      step();
    end
  endtask

  // The set roles change only with no read data on its way, so that each
  // word comes out of the select of the cycle that read it
  task automatic swap_sets();
    while (cycle - last_read_cycle < 3) begin
      idle(1);
    end
    cur_set = !cur_set;
    swaps++;
  endtask

  // One frame into the current set in writer order, a bank write every
  // one to four cycles, with search and warp reads around it
  task automatic ingest(input int cur_permille, input int prev_permille, input int warp_permille);
    for (int line = 0; line < 128; line++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        int gap = $urandom_range(0, 3);
        clear_inputs();
        put_write(cur_set, line, chunk);
        put_search(cur_permille, prev_permille);
        step();
        for (int slot = 0; slot < gap; slot++) begin
          clear_inputs();
          if (slot == 0 && $urandom_range(1)) begin
            put_word_read(line, chunk);
          end else if ($urandom_range(999) < warp_permille) begin
            put_warp();
          end else begin
            put_search(cur_permille, prev_permille);
          end
          step();
        end
      end
    end
  endtask

  // Warp and search reads interleaved, no writes, with idle stretches
  task automatic pass(input int unsigned cycles);
    repeat (cycles) begin
      int choice = $urandom_range(99);
      clear_inputs();
      if (choice < 35) begin
        put_warp();
        put_search(0, 500);
      end else if (choice < 70) begin
        put_search(500, 500);
      end else if (choice < 72) begin
        idle($urandom_range(CLOSED_GAP, 120));
      end
      step();
    end
  endtask

  // Every word of every bank, both sets at once
  task automatic read_back(input bit warp);
    for (int address = 0; address < 256; address++) begin
      clear_inputs();
      if (warp) begin
        wrp_re = 1'b1;
        for (int position = 0; position < 4; position++) wrp_addr[position] = address;
      end else begin
        search_cur_re = 4'b1111;
        for (int position = 0; position < 4; position++) search_cur_addr[position] = address;
      end
      search_prev_re = 4'b1111;
      for (int position = 0; position < 4; position++) search_prev_addr[position] = 255 - address;
      step();
    end
  endtask

  // Reads of all eight banks, then the set roles swap after delay idle
  // cycles, with the read data still on its way for a delay of 0 or 1
  task automatic swap_after_read(input bit warp, input int delay);
    while (cycle - last_read_cycle < 3) begin
      idle(1);
    end

    clear_inputs();
    if (warp) begin
      wrp_re = 1'b1;
      for (int position = 0; position < 4; position++) wrp_addr[position] = pick_address(cur_set, position);
    end else begin
      search_cur_re = 4'b1111;
      for (int position = 0; position < 4; position++) search_cur_addr[position] = pick_address(cur_set, position);
    end
    search_prev_re = 4'b1111;
    for (int position = 0; position < 4; position++) search_prev_addr[position] = pick_address(!cur_set, position);
    swap_delay = delay;
    swap_warp  = warp;
    step();
    swap_delay = -1;
    swap_warp  = 1'b0;

    idle(delay);
    cur_set = !cur_set;
    swaps++;

    // Reads under the new roles at once, in half of the cases
    clear_inputs();
    if ($urandom_range(1)) begin
      put_search(500, 500);
    end
    step();
  endtask

  // Writes to the previous set, each met by previous-set reads of both its
  // banks, at the written address in a quarter of the reads
  task automatic collide(input int unsigned count);
    collide_allowed = 1'b1;
    repeat (count) begin
      int line  = $urandom_range(127);
      int chunk = $urandom_range(3);

      clear_inputs();
      put_write(!cur_set, line, chunk);
      for (int position = 2 * line[0]; position < 2 * line[0] + 2; position++) begin
        search_prev_re[position]   = 1'b1;
        search_prev_addr[position] = $urandom_range(3) == 0 ? wr_addr : pick_address(!cur_set, position);
      end
      if ($urandom_range(1)) begin
        search_cur_re = 4'b1111;
        for (int position = 0; position < 4; position++) search_cur_addr[position] = pick_address(cur_set, position);
      end
      step();

      // The written words read back, in half of the cases
      clear_inputs();
      if ($urandom_range(1)) begin
        for (int position = 2 * line[0]; position < 2 * line[0] + 2; position++) begin
          search_prev_re[position]   = 1'b1;
          search_prev_addr[position] = {line[6:1], chunk[1:0]};
        end
      end
      step();

      idle($urandom_range(0, 3));
      if ($urandom_range(99) < 10) begin
        swap_sets();
      end
    end
    collide_allowed = 1'b0;
  endtask

  // Writes to either set, set swaps, reads of every kind and idle stretches
  task automatic mixed(input int unsigned cycles);
    repeat (cycles) begin
      int choice = $urandom_range(999);
      if (choice < 8) begin
        swap_sets();
      end else if (choice < 16) begin
        idle($urandom_range(CLOSED_GAP, 80));
      end
      clear_inputs();
      if ($urandom_range(99) < 30) begin
        put_write($urandom_range(99) < 80 ? cur_set : !cur_set, $urandom_range(127), $urandom_range(3));
      end
      if ($urandom_range(99) < 25) begin
        put_warp();
      end
      put_search(300, 300);
      step();
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  int unsigned seed = 1;

  initial begin
    int unsigned errors;
    bit          covered;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (last_access[b]) last_access[b] = 0;
    #(PERIOD / 2 + DRIVE_DELAY);

    // Reset, then a frame into each set with the roles swapped between
    idle(4);
    rst = 1'b0;
    idle(10);
    ingest(500, 0, 300);
    idle(50);
    swap_sets();
    ingest(400, 700, 200);

    // Mosaic pass
    pass(800);

    // Gates opened by test_en with no access
    idle(100);
    test_en = 1'b1;
    idle(40);
    test_en = 1'b0;
    idle(5);

    // Whole store read back under both set roles
    read_back(1'b0);
    swap_sets();
    read_back(1'b1);

    // Set swaps 0, 1 and 2 cycles after a read, under both set roles, some
    // after a closed gate
    for (int role = 0; role < 2; role++) begin
      for (int delay = 0; delay < 3; delay++) begin
        for (int warp = 0; warp < 2; warp++) begin
          repeat (4) begin
            if (cur_set != role) begin
              swap_sets();
            end
            idle($urandom_range(1) ? $urandom_range(CLOSED_GAP, 40) : 0);
            swap_after_read(warp, delay);
          end
        end
      end
    end

    // Writes that meet previous-set reads of the same bank
    collide(300);
    idle(4);

    mixed(2000);
    idle(4);

    covered = 1'b1;
    foreach (position_reads[set, position, kind]) begin
      covered &= position_reads[set][position][kind] > 0;
    end
    foreach (swap_checks[delay, reader, bank]) begin
      covered &= swap_checks[delay][reader][bank] > 0;
    end
    foreach (collide_banks[bank]) begin
      covered &= collide_banks[bank] > 0;
    end

    errors = 0;
    foreach (class_errors[kind]) errors += class_errors[kind];
    $display("FRAME STORE RUN seed=%0d cycles=%0d writes=%0d reads_checked=%0d reads_after_closed=%0d reads_across_swap=%0d banks_across_swap=%0d swaps=%0d swap_reads=%0d collisions=%0d test_cycles=%0d errors=%0d",
             seed, cycle, writes, reads_checked, reads_after_closed, reads_across_swap, banks_across_swap, swaps, swap_reads,
             collisions, test_cycles, errors);
    $display("FRAME STORE ERRORS data=%0d clock=%0d test=%0d bench=%0d swap=%0d collide=%0d",
             class_errors[DATA], class_errors[CLOCK], class_errors[TEST], class_errors[BENCH], class_errors[SWAP],
             class_errors[COLLIDE]);
    if (errors == 0 && covered && reads_checked > 10000 && reads_after_closed > 50 && reads_across_swap > 1000
        && banks_across_swap > 50 && test_cycles >= 40 && collisions > 400) begin
      $display("FRAME STORE CHECK PASS");
    end else begin
      if (!covered) begin
        $display("some position of some set was never read as current, by the warp and as previous, or some bank missed a swap case or a collision");
      end
      $display("FRAME STORE CHECK FAIL");
      $error("frame store unit check failed");
    end
    $finish;
  end

endmodule
