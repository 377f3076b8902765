diff -ru a/tb/efov_tb.sv b/tb/efov_tb.sv
--- a/tb/efov_tb.sv
+++ b/tb/efov_tb.sv
@@ -44,7 +44,7 @@
 `ifdef EFOV_REVISION
   localparam logic [7:0]  REVISION           = `EFOV_REVISION;
 `else
-  localparam logic [7:0]  REVISION           = 8'h01;
+  localparam logic [7:0]  REVISION           = 8'h02;
 `endif
   localparam logic [31:0] ID_VALUE           = {16'hEF0A, 8'h00, REVISION};
 
@@ -1167,17 +1167,24 @@
     reg_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no flag from unmapped writes");
     decay_table_check(table_value, "DECAY after unmapped writes");
 
-    // read-only: values stay, a flag is not judged
-    write_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_003F, 32'h0, "STATUS is read-only");
-    write_expect(FIT_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "FIT_COUNT is read-only");
-    write_expect(ELEV_SUM, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "ELEV_SUM is read-only");
-    write_expect(SEARCH_CYCLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "SEARCH_CYCLES is read-only");
-    write_expect(PASS_CYCLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "PASS_CYCLES is read-only");
-    write_expect(WARP_LATENCY, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "WARP_LATENCY is read-only");
-    write_expect(FRAME_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT is read-only");
-    write_expect(ID, 32'h0000_0000, 32'hFFFF_FFFF, ID_VALUE, "ID is read-only");
+    // read-only: values stay, and each write sets WRITE_IGNORED
+    read_only_write(STATUS, 32'hFFFF_FFFF, 32'h0000_003F, 32'h0, "STATUS is read-only");
+    read_only_write(FIT_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "FIT_COUNT is read-only");
+    read_only_write(ELEV_SUM, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "ELEV_SUM is read-only");
+    read_only_write(SEARCH_CYCLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "SEARCH_CYCLES is read-only");
+    read_only_write(PASS_CYCLES, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "PASS_CYCLES is read-only");
+    read_only_write(WARP_LATENCY, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "WARP_LATENCY is read-only");
+    read_only_write(FRAME_COUNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT is read-only");
+    read_only_write(ID, 32'h0000_0000, 32'hFFFF_FFFF, ID_VALUE, "ID is read-only");
     reg_write(IRQ_STATUS, IRQ_ALL);
 
+    // unmapped neighbours of the read-only block, each flag judged alone
+    foreach (UNMAPPED[index]) begin
+      unmapped_write(UNMAPPED[index], $sformatf("unmapped 0x%02h while disabled and idle", UNMAPPED[index]));
+    end
+
+    read_only_irq();
+
     // every entry in turn, then the whole table
     for (int index = 0; index < 64; index++) begin
       table_value[index] = decay_pattern(index);
@@ -1201,6 +1208,95 @@
     reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, IRQ_WRITE_IGNORED, {what, ": WRITE_IGNORED not set"});
   endtask
 
+  // --------------------------------------------------------------------------
+  // Read-only and unmapped writes
+  // --------------------------------------------------------------------------
+
+  localparam logic [7:0] READ_ONLY [8] = '{STATUS, FIT_COUNT, ELEV_SUM, SEARCH_CYCLES,
+                                           PASS_CYCLES, WARP_LATENCY, FRAME_COUNT, ID};
+  localparam logic [7:0] UNMAPPED  [10] = '{8'h12, 8'h13, 8'h20, 8'h21, 8'h31, 8'h3F,
+                                            8'h80, 8'h81, 8'h91, 8'hFF};
+
+  // The flag is cleared and read back clear before each write, so that
+  // every item proves its own flag.
+  task automatic flag_clear(input string what);
+    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+    reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, 32'h0, {what, ": WRITE_IGNORED still set before the write"});
+  endtask
+
+  // A write to a read-only register leaves it and sets WRITE_IGNORED in
+  // every state of ENABLE and BUSY.
+  task automatic read_only_write(input logic [7:0]  addr,
+                                 input logic [31:0] wdata,
+                                 input logic [31:0] mask,
+                                 input logic [31:0] expected,
+                                 input string       what);
+    flag_clear(what);
+    write_expect(addr, wdata, mask, expected, what);
+    reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, IRQ_WRITE_IGNORED, {what, ": WRITE_IGNORED not set"});
+    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+  endtask
+
+  // Every bit inverted against the value read just before
+  task automatic read_only_flip(input logic [7:0]  addr,
+                                input logic [31:0] mask,
+                                input string       what);
+    logic [31:0] previous;
+    reg_read(addr, previous);
+    read_only_write(addr, ~previous, mask, previous, what);
+  endtask
+
+  // STATUS is judged on the bits that the caller holds steady
+  task automatic read_only_sweep(input logic [31:0] status_mask, input string what);
+    foreach (READ_ONLY[index]) begin
+      read_only_flip(READ_ONLY[index], READ_ONLY[index] == STATUS ? status_mask : 32'hFFFF_FFFF,
+                     $sformatf("%s, read-only 0x%02h", what, READ_ONLY[index]));
+    end
+  endtask
+
+  task automatic unmapped_write(input logic [7:0] addr, input string what);
+    flag_clear(what);
+    write_expect(addr, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, what);
+    reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, 32'h0, {what, ": WRITE_IGNORED set"});
+  endtask
+
+  // irq follows IRQ_ENABLE for the flag of a read-only write, as for any
+  // other event. IRQ_ENABLE is 0 on entry and on return.
+  task automatic read_only_irq();
+    logic reached;
+    logic aborted;
+
+    // every enable but WRITE_IGNORED: irq stays low
+    reg_write(IRQ_ENABLE, IRQ_ALL ^ IRQ_WRITE_IGNORED);
+    flag_clear("irq not enabled");
+    reg_write(FRAME_COUNT, 32'hFFFF_FFFF);
+    wait_irq(1'b1, IRQ_FALL_RCLK, reached, aborted);
+    if (reached) begin
+      report("read-only write with WRITE_IGNORED not enabled raised irq_frame_done");
+    end
+    reg_expect(IRQ_STATUS, IRQ_WRITE_IGNORED, IRQ_WRITE_IGNORED, "irq not enabled: WRITE_IGNORED not set");
+    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+
+    // WRITE_IGNORED enabled: irq rises with the write and falls with the clear
+    reg_write(IRQ_ENABLE, IRQ_WRITE_IGNORED);
+    flag_clear("irq enabled");
+    wait_irq(1'b0, IRQ_FALL_RCLK, reached, aborted);
+    if (!reached) begin
+      report("irq_frame_done high before the read-only write");
+    end
+    reg_write(ID, 32'hFFFF_FFFF);
+    wait_irq(1'b1, IRQ_FALL_RCLK, reached, aborted);
+    if (!reached) begin
+      report("read-only write with WRITE_IGNORED enabled did not raise irq_frame_done");
+    end
+    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+    wait_irq(1'b0, IRQ_FALL_RCLK, reached, aborted);
+    if (!reached) begin
+      report("irq_frame_done stayed high after the read-only write's WRITE_IGNORED was cleared");
+    end
+    reg_write(IRQ_ENABLE, 32'h0);
+  endtask
+
   task automatic regs_in_operation(input int index);
     logic reached;
     logic aborted;
@@ -1248,6 +1344,12 @@
     end
     reg_write(IRQ_ENABLE, configured(IRQ_ENABLE));
 
+    // read-only writes while enabled and busy, the search still running after them
+    read_only_sweep(STATUS_BUSY | STATUS_SEARCHING | STATUS_PREV_VALID, "enabled and searching");
+    unmapped_write(8'h12, "unmapped 0x12 while enabled and searching");
+    reg_expect(STATUS, STATUS_BUSY | STATUS_SEARCHING, STATUS_BUSY | STATUS_SEARCHING,
+               "STATUS still searching after the read-only writes");
+
     // disabled while busy: the frame completes and RW* writes stay ignored
     last_frame = index == check_beats.size() - 1 && check_beats[index] == case_beats;
     if (last_frame) begin
@@ -1256,6 +1358,10 @@
       reg_expect(STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS busy after ENABLE cleared");
       ignored_write(POSE_X, "POSE_X while disabled and busy");
       reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+      read_only_flip(STATUS, STATUS_BUSY, "STATUS while disabled and busy");
+      read_only_flip(FRAME_COUNT, 32'hFFFF_FFFF, "FRAME_COUNT while disabled and busy");
+      read_only_flip(ID, 32'hFFFF_FFFF, "ID while disabled and busy");
+      reg_expect(STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS still busy after the read-only writes");
     end
   endtask
 
@@ -1292,6 +1398,8 @@
     reg_write(CTRL, 32'h1);
     reg_expect(STATUS, STATUS_PREV_VALID, 32'h0, "PREV_VALID after ENABLE 0 to 1");
     reg_expect(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
+    read_only_sweep(32'h0000_003F, "enabled and idle");
+    reg_expect(STATUS, STATUS_BUSY, 32'h0, "STATUS idle after the read-only writes");
     reg_write(CTRL, 32'h0);
   endtask
 
@@ -1347,20 +1455,29 @@
     end
   endtask
 
-  // A flag left over from a failed check is cleared, so that each check
-  // judges its own writes.
-  task automatic id_check(input string what);
+  // Each write to ID must leave it and set WRITE_IGNORED. The flag is
+  // cleared and read back clear before the write, so that each write
+  // proves its own flag.
+  task automatic id_write(input logic [31:0] wdata, input string what);
     logic [31:0] flags;
-    id_expect(what);
-    reg_write(ID, 32'hFFFF_FFFF);
-    id_expect({what, ", write of all ones"});
-    reg_write(ID, 32'h0000_0000);
-    id_expect({what, ", write of all zeros"});
+    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
     reg_read(IRQ_STATUS, flags);
     if ((flags & IRQ_WRITE_IGNORED) != 0) begin
-      report($sformatf("ID %s: writes to ID set WRITE_IGNORED, IRQ_STATUS 0x%08h", what, flags));
-      reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+      report($sformatf("ID %s: WRITE_IGNORED still set before the write, IRQ_STATUS 0x%08h", what, flags));
+    end
+    reg_write(ID, wdata);
+    id_expect(what);
+    reg_read(IRQ_STATUS, flags);
+    if ((flags & IRQ_WRITE_IGNORED) == 0) begin
+      report($sformatf("ID %s: the write to ID did not set WRITE_IGNORED, IRQ_STATUS 0x%08h", what, flags));
     end
+    reg_write(IRQ_STATUS, IRQ_WRITE_IGNORED);
+  endtask
+
+  task automatic id_check(input string what);
+    id_expect(what);
+    id_write(32'hFFFF_FFFF, {what, ", write of all ones"});
+    id_write(32'h0000_0000, {what, ", write of all zeros"});
   endtask
 
   // The block is enabled with a frame in flight, where a write to an RW*
