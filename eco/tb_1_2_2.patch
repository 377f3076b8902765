diff -ru a/tb/efov_tb.sv b/tb/efov_tb.sv
--- a/tb/efov_tb.sv
+++ b/tb/efov_tb.sv
@@ -139,19 +139,27 @@
   end
 
   // rclk starts at an offset that the seed moves, so the two clocks meet at
-  // a different phase in each seeded run.
+  // a different phase in each seeded run. A test can lengthen one low phase
+  // by rclk_stretch_ns to put the next rising edge at a phase of its choice.
+  real rclk_stretch_ns;
+
   initial begin
     int seed_value;
-    seed_value     = 1;
+    seed_value      = 1;
     void'($value$plusargs("seed=%d", seed_value));
-    rclk_offset_ns = 1.3 + 0.37 * (seed_value % 11);
-    rclk           = 1'b0;
+    rclk_offset_ns  = 1.3 + 0.37 * (seed_value % 11);
+    rclk_stretch_ns = 0.0;
+    rclk            = 1'b0;
     #(rclk_offset_ns * 1ns);
     forever begin
       rclk = 1'b1;
       #(RCLK_PERIOD_NS / 2.0 * 1ns);
       rclk = 1'b0;
       #(RCLK_PERIOD_NS / 2.0 * 1ns);
+      if (rclk_stretch_ns > 0.0) begin
+        #(rclk_stretch_ns * 1ns);
+        rclk_stretch_ns = 0.0;
+      end
     end
   end
 
@@ -512,6 +520,42 @@
   end
 
   // --------------------------------------------------------------------------
+  // Write descriptors ahead of their tiles
+  // --------------------------------------------------------------------------
+
+  // Write descriptors taken on dsc_ are counted against tiles whose first
+  // beat has been taken on tlo_, both from the last compute reset, which
+  // drops the tiles in flight. Writes go out in the order of their
+  // descriptors, so tile n may start only once n write descriptors have been
+  // taken. A descriptor taken at the same edge as the first beat counts as
+  // ahead of it. Ports only, so the check holds on a netlist too.
+  int unsigned write_descriptors;
+  int unsigned tiles_started;
+  int unsigned tile_beats_out;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_descriptors = 0;
+      tiles_started     = 0;
+      tile_beats_out    = 0;
+    end else begin
+      if (dsc_tvalid === 1'b1 && dsc_tready === 1'b1 && dsc_tdata[63] === 1'b1) begin
+        write_descriptors = write_descriptors + 1;
+      end
+      if (tlo_tvalid === 1'b1 && tlo_tready === 1'b1) begin
+        if (tile_beats_out == 0) begin
+          tiles_started = tiles_started + 1;
+          if (tiles_started > write_descriptors) begin
+            report($sformatf("tlo_ beat 0 of write %0d since rst_n taken before its write descriptor, %0d write descriptors taken",
+                             tiles_started - 1, write_descriptors));
+          end
+        end
+        tile_beats_out = (tile_beats_out + 1) % 128;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Register access with retry
   // --------------------------------------------------------------------------
 
@@ -1722,6 +1766,194 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test descriptor_order
+  // --------------------------------------------------------------------------
+
+  // Both adapters take write beats in every cycle, so a tile drained ahead
+  // of its write descriptor is taken at the ports. Each run must have held
+  // a write descriptor on dsc_tready, and every listed tile must have gone
+  // out behind its descriptor.
+  int order_waits_before;
+
+  task automatic order_summary(input string adapter);
+    int listed;
+    int waits;
+    listed = 0;
+    foreach (pass_tiles[index]) begin
+      listed = listed + pass_tiles[index];
+    end
+    waits = u_adapter.write_waits - order_waits_before;
+    $display("[%0t] NOTE descriptor_order, %s: %0d write descriptors, %0d tiles on tlo_, %0d write descriptors held by dsc_tready, longest %0d cycles",
+             $time, adapter, write_descriptors, tiles_started, waits, u_adapter.write_wait_max);
+    order_waits_before       = u_adapter.write_waits;
+    u_adapter.write_wait_max = 0;
+    if (write_descriptors != listed || tiles_started != listed) begin
+      report($sformatf("descriptor_order, %s: %0d write descriptors and %0d tiles on tlo_, the case lists %0d tiles",
+                       adapter, write_descriptors, tiles_started, listed));
+    end
+    if (waits == 0) begin
+      report($sformatf("descriptor_order, %s: no write descriptor waited on dsc_tready, so the order was not tried",
+                       adapter));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test bridge_reset_guard
+  // --------------------------------------------------------------------------
+
+  // A write of 1 to IRQ_STATUS is cut by rrst_n of exactly the minimum
+  // length, at 16 rclk phases against clk and 37 reset starts after the
+  // request. The first rclk edge after the fall is lost at the first stage
+  // of the rclk reset synchronizer, as the Koblenz-EFOV Specification,
+  // section 14.2, allows, so rrst rises one edge late. The write must then
+  // be performed once or not at all (Koblenz-EFOV Interface, section 7.2).
+  //
+  // The request rises 0.5 ns after an rclk edge. Starts on odd eighths of
+  // a nanosecond keep the fall of rrst_n off every rclk edge, where the
+  // simulator would pick the outcome.
+  localparam int  GUARD_PHASES      = 16;
+  localparam int  GUARD_STARTS      = 37;
+  localparam int  GUARD_SETTLE_RCLK = 12;
+  localparam int  GUARD_REPORTS     = 3;
+  localparam real GUARD_FIRST_NS    = 0.125;
+  localparam real GUARD_STEP_NS     = 0.25;
+
+`ifdef EFOV_TB_RTL
+  // A write of 1 to IRQ_STATUS performed twice looks like one at the ports,
+  // so the bridge's access strobe is probed inside the RTL, and the run has
+  // no netlist form.
+  int unsigned guard_writes;
+  logic        guard_counting;
+
+  initial begin
+    guard_writes   = 0;
+    guard_counting = 1'b0;
+  end
+
+  // sampled between clk edges, where the strobe and its address are settled
+  always @(negedge clk) begin
+    if (guard_counting && dut.u_bridge.acc_valid === 1'b1 && dut.u_bridge.acc_wr === 1'b1 &&
+        dut.u_bridge.acc_addr === IRQ_STATUS) begin
+      guard_writes = guard_writes + 1;
+    end
+  end
+
+  // The next rclk rising edge comes phase_ps after a clk rising edge
+  task automatic rclk_align(input longint phase_ps);
+    longint period_ps;
+    longint clk_ps;
+    longint next_ps;
+    longint offset_ps;
+    period_ps = longint'(clk_period_ns * 1000.0);
+    @(posedge clk);
+    clk_ps = longint'($realtime * 1000.0);
+    @(posedge rclk);
+    next_ps   = longint'($realtime * 1000.0) + longint'(RCLK_PERIOD_NS * 1000.0);
+    offset_ps = (next_ps - clk_ps) % period_ps;
+    rclk_stretch_ns = real'(((phase_ps - offset_ps) % period_ps + period_ps) % period_ps) / 1000.0;
+  endtask
+
+  // One write cut by rrst_n. Returns the number of times that it was
+  // performed, and the rclk edge after the fall at which rrst was first
+  // seen high, 0 if not by the last edge before the rise.
+  task automatic guard_case(input longint phase_ps, input real start_ns,
+                            output int writes, output int rise_edge);
+    logic [31:0] rdata;
+    logic        completed;
+    realtime     fall_time;
+
+    rclk_align(phase_ps);
+    guard_writes   = 0;
+    guard_counting = 1'b1;
+    rise_edge      = 0;
+    fork
+      u_reg.access(1'b1, IRQ_STATUS, 32'h1, rdata, completed);
+      begin
+        @(posedge reg_req);
+        #(start_ns * 1ns);
+        fall_time = $realtime;
+        rrst_n    = 1'b0;
+        force dut.u_rrst_sync.u_sync.sync_stage1 = 1'b1;
+        for (int count = 1; count <= RESET_RCLK_MIN && rise_edge == 0; count++) begin
+          @(posedge rclk);
+          #(0.1ns);
+          if (count == 1) begin
+            release dut.u_rrst_sync.u_sync.sync_stage1;
+          end
+          if (dut.rrst === 1'b1) begin
+            rise_edge = count;
+          end
+        end
+        #(fall_time + RESET_RCLK_MIN * RCLK_PERIOD_NS * 1ns - $realtime);
+        rrst_n = 1'b1;
+      end
+    join
+    repeat (GUARD_SETTLE_RCLK) @(posedge rclk);
+    guard_counting = 1'b0;
+    writes         = int'(guard_writes);
+  endtask
+
+  task automatic bridge_reset_guard();
+    longint period_ps;
+    longint phase_ps;
+    real    start_ns;
+    int     writes;
+    int     rise_edge;
+    int     cases;
+    int     none;
+    int     once;
+    int     more;
+    int     late_edge;
+
+    period_ps = longint'(clk_period_ns * 1000.0);
+    cases     = 0;
+    none      = 0;
+    once      = 0;
+    more      = 0;
+    late_edge = 0;
+    for (int phase = 0; phase < GUARD_PHASES; phase++) begin
+      phase_ps = (2 * phase + 1) * period_ps / (2 * GUARD_PHASES);
+      for (int start = 0; start < GUARD_STARTS; start++) begin
+        start_ns = GUARD_FIRST_NS + start * GUARD_STEP_NS;
+        guard_case(phase_ps, start_ns, writes, rise_edge);
+        cases = cases + 1;
+        if (rise_edge != RESET_RCLK_MIN) begin
+          late_edge = late_edge + 1;
+        end
+        if (writes == 0) begin
+          none = none + 1;
+        end else if (writes == 1) begin
+          once = once + 1;
+        end else begin
+          more = more + 1;
+          if (more <= GUARD_REPORTS) begin
+            report($sformatf("bridge_reset_guard: rclk %0d ps after clk, rrst_n %0.3f ns after the request: the write to IRQ_STATUS was performed %0d times",
+                             phase_ps, start_ns, writes));
+          end
+        end
+      end
+    end
+
+    $display("[%0t] NOTE bridge_reset_guard: clk %0.3f ns, rclk %0.1f ns, %0d cases, the write performed once in %0d, not at all in %0d, more than once in %0d",
+             $time, clk_period_ns, RCLK_PERIOD_NS, cases, once, none, more);
+    if (more > 0) begin
+      report($sformatf("bridge_reset_guard: the write to IRQ_STATUS was performed more than once in %0d of %0d cases",
+                       more, cases));
+    end
+    if (late_edge > 0) begin
+      report($sformatf("bridge_reset_guard: in %0d cases rrst was not first seen high at rclk edge %0d after the fall, so the lost sample was not forced",
+                       late_edge, RESET_RCLK_MIN));
+    end
+    if (once == 0 || none == 0) begin
+      report($sformatf("bridge_reset_guard: the sweep never gave both outcomes (once %0d, not at all %0d)", once, none));
+    end
+
+    // the port is back in service
+    reg_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the rrst_n sweep");
+  endtask
+`endif
+
+  // --------------------------------------------------------------------------
   // Watchdog
   // --------------------------------------------------------------------------
 
@@ -1750,9 +1982,10 @@
   endfunction
 
   initial begin : main
-    real plays;
-    int  write_switch;
-    int  read_switch;
+    real  plays;
+    int   write_switch;
+    int   read_switch;
+    logic aborted;
 
     rst_n     = 1'b0;
     rrst_n    = 1'b0;
@@ -1789,6 +2022,7 @@
       "reset_both":     plays = 5.0;
       "backpressure":   plays = 2.5;
       "reads_ahead":    plays = 2.5;
+      "descriptor_order": plays = 3.0;
       default:          plays = 1.5;
     endcase
     fork
@@ -1823,6 +2057,35 @@
         regs_while_disabled();
       end
 
+      // The held queue plays the case here, and the sparse dsc_tready in the
+      // plan's run below.
+      "descriptor_order": begin
+        order_waits_before           = u_adapter.write_waits;
+        u_adapter.reads_ahead        = 1'b1;
+        u_adapter.tlo_always         = 1'b1;
+        u_adapter.hold_reads         = 1'b1;
+        u_adapter.latency_min        = 330;
+        u_adapter.latency_max        = 450;
+        configure();
+        play_case(aborted);
+        order_summary("held queue");
+        compute_reset(RESET_CLK_MIN);
+        check_after_compute_reset("after the held-queue run");
+        u_adapter.hold_reads         = 1'b0;
+        u_adapter.dsc_stall_permille = 990;
+        u_adapter.latency_min        = case_latency;
+        u_adapter.latency_max        = case_latency;
+      end
+
+      "bridge_reset_guard": begin
+`ifdef EFOV_TB_RTL
+        bridge_reset_guard();
+`else
+        report("bridge_reset_guard probes the bridge and reset synchronizer of the RTL, and needs a bench built with EFOV_TB_RTL");
+        finish_run();
+`endif
+      end
+
       "id": begin
         id_check("after power-up");
         compute_reset(RESET_CLK_MIN);
@@ -1875,6 +2138,10 @@
       end
     end
 
+    if (test_name == "descriptor_order") begin
+      order_summary("sparse dsc_tready");
+    end
+
     if (test_name == "workload") begin
       $display("FIGURE ingest_cycles %0d", u_source.ingest_max);
       $display("FIGURE search_cycles %0d", search_cycles_max);
diff -ru a/tb/efov_tb_tile_adapter.sv b/tb/efov_tb_tile_adapter.sv
--- a/tb/efov_tb_tile_adapter.sv
+++ b/tb/efov_tb_tile_adapter.sv
@@ -51,6 +51,10 @@
   int          tli_gap_permille;
   int          tlo_stall_permille;
   logic        reads_ahead;
+  // hold_reads keeps dsc_tready low while a read is unfinished, and
+  // tlo_always raises tlo_tready with no write queued
+  logic        hold_reads;
+  logic        tlo_always;
 
   // expected streams
   int          dsc_total;
@@ -75,6 +79,15 @@
   int          ahead_reads;
   int          ahead_beats_max;
 
+  // write beats taken before a write descriptor could take them
+  logic [127:0] parked_data [0:TILE_BEATS-1];
+  int          parked_count;
+
+  // write descriptors that waited on dsc_tready, and the longest wait
+  int          write_waits;
+  int          write_wait_max;
+  int          write_wait_cycles;
+
   // pass measurement at the ports
   longint      cycle;
   int          outstanding;
@@ -102,6 +115,12 @@
     tli_gap_permille   = 0;
     tlo_stall_permille = 0;
     reads_ahead        = 1'b0;
+    hold_reads         = 1'b0;
+    tlo_always         = 1'b0;
+    parked_count       = 0;
+    write_waits        = 0;
+    write_wait_max     = 0;
+    write_wait_cycles  = 0;
     dsc_total          = 0;
     tlo_total          = 0;
     dsc_count          = 0;
@@ -244,6 +263,61 @@
     end
   endtask
 
+  function automatic logic read_unfinished();
+    for (int position = 0; position < queue_count; position++) begin
+      if (!is_write(slot_of(position)) && !finished(slot_of(position))) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // One write beat into the mosaic, and the end of the pass at its last
+  // write beat
+  task automatic store_beat(input int slot, input logic [127:0] data);
+    mosaic[queue_tile[slot] * TILE_BEATS + queue_beats[slot]] = data;
+    queue_beats[slot] = queue_beats[slot] + 1;
+    if (finished(slot)) begin
+      outstanding = outstanding - 1;
+      if (outstanding == 0) begin
+        pass_count         = pass_count + 1;
+        passes_since_reset = passes_since_reset + 1;
+        passes_ended       <= passes_since_reset;
+        pass_cycles_last = int'(cycle - pass_first_cycle);
+        pass_end_time    = $realtime;
+        pass_active      = 1'b0;
+        if (pass_cycles_last > pass_cycles_max) begin
+          pass_cycles_max = pass_cycles_last;
+        end
+      end
+    end
+  endtask
+
+  // Parked beats go to the oldest write that can move, once one is queued.
+  // The block has then sent beats ahead of their descriptor (Koblenz-EFOV
+  // Interface, section 3.3), which the order check of efov_tb reports. The
+  // mosaic is kept whole for the checks that follow.
+  task automatic unpark();
+    int slot;
+    int moved;
+    if (parked_count == 0) begin
+      return;
+    end
+    slot = serving(1'b1);
+    if (slot < 0) begin
+      return;
+    end
+    moved = 0;
+    while (moved < parked_count && !finished(slot)) begin
+      store_beat(slot, parked_data[moved]);
+      moved = moved + 1;
+    end
+    for (int index = moved; index < parked_count; index++) begin
+      parked_data[index - moved] = parked_data[index];
+    end
+    parked_count = parked_count - moved;
+  endtask
+
   // --------------------------------------------------------------------------
   // Ports
   // --------------------------------------------------------------------------
@@ -266,6 +340,8 @@
       passes_ended       <= 0;
       dsc_count          = 0;
       tlo_count   = 0;
+      parked_count       = 0;
+      write_wait_cycles  = 0;
       restore_mosaic();
     end else begin
       cycle = cycle + 1;
@@ -274,6 +350,17 @@
       read_slot  = serving(1'b0);
       write_slot = serving(1'b1);
 
+      // write descriptors held by dsc_tready
+      if (dsc_tvalid && dsc_tdata[63] && !dsc_tready) begin
+        write_wait_cycles = write_wait_cycles + 1;
+      end else if (dsc_tvalid && dsc_tdata[63] && write_wait_cycles > 0) begin
+        write_waits = write_waits + 1;
+        if (write_wait_cycles > write_wait_max) begin
+          write_wait_max = write_wait_cycles;
+        end
+        write_wait_cycles = 0;
+      end
+
       // descriptor taken
       if (dsc_tvalid && dsc_tready) begin
         if (dsc_count >= dsc_total) begin
@@ -352,14 +439,12 @@
       end
 
       // write beat taken
-      if (tlo_tvalid && tlo_tready && write_slot < 0) begin
+      if (tlo_tvalid && tlo_tready && write_slot < 0 && !tlo_always) begin
         $display("[%0t] TLO  beat taken with no write to serve", $time);
         errors = errors + 1;
       end else if (tlo_tvalid && tlo_tready) begin
-        int address;
         int beat;
-        beat    = queue_beats[write_slot];
-        address = queue_tile[write_slot] * TILE_BEATS + beat;
+        beat = write_slot < 0 ? parked_count : queue_beats[write_slot];
         if (tlo_count >= tlo_total) begin
           if (tlo_reported < REPORT_LIMIT) begin
             $display("[%0t] TLO  extra beat %032h", $time, tlo_tdata);
@@ -378,29 +463,23 @@
           $display("[%0t] TLO  tlast %b on tile beat %0d", $time, tlo_tlast, beat);
           errors = errors + 1;
         end
-        tlo_count                = tlo_count + 1;
-        mosaic[address]          = tlo_tdata;
-        queue_beats[write_slot]  = beat + 1;
-        if (finished(write_slot)) begin
-          outstanding = outstanding - 1;
-          if (outstanding == 0) begin
-            pass_count         = pass_count + 1;
-            passes_since_reset = passes_since_reset + 1;
-            passes_ended       <= passes_since_reset;
-            pass_cycles_last = int'(cycle - pass_first_cycle);
-            pass_end_time    = $realtime;
-            pass_active      = 1'b0;
-            if (pass_cycles_last > pass_cycles_max) begin
-              pass_cycles_max = pass_cycles_last;
-            end
-          end
+        tlo_count = tlo_count + 1;
+        if (write_slot >= 0) begin
+          store_beat(write_slot, tlo_tdata);
+        end else if (parked_count == TILE_BEATS) begin
+          $display("[%0t] TLO  more than a tile of beats ahead of its write descriptor", $time);
+          errors = errors + 1;
+        end else begin
+          parked_data[parked_count] = tlo_tdata;
+          parked_count = parked_count + 1;
         end
       end
 
+      unpark();
       retire();
 
       // next cycle's handshake outputs
-      dsc_tready <= #(DRIVE_DELAY) ($urandom % 1000) >= dsc_stall_permille;
+      dsc_tready <= #(DRIVE_DELAY) ($urandom % 1000) >= dsc_stall_permille && !(hold_reads && read_unfinished());
 
       read_slot  = serving(1'b0);
       write_slot = serving(1'b1);
@@ -419,7 +498,7 @@
         tli_tvalid <= #(DRIVE_DELAY) 1'b0;
       end
 
-      if (write_slot >= 0) begin
+      if (write_slot >= 0 || tlo_always) begin
         tlo_tready <= #(DRIVE_DELAY) ($urandom % 1000) >= tlo_stall_permille;
       end else begin
         tlo_tready <= #(DRIVE_DELAY) 1'b0;
