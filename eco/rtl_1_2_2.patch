diff -ru a/rtl/efov_mosaic_ctrl.sv b/rtl/efov_mosaic_ctrl.sv
--- a/rtl/efov_mosaic_ctrl.sv
+++ b/rtl/efov_mosaic_ctrl.sv
@@ -126,18 +126,21 @@
   // Port handshakes are registered before use, to keep the ready inputs off
   // the counters. Start and end of the pass count move alike.
   logic dsc_sent;
+  logic dsc_sent_write;
   logic tlo_sent;
   logic tlo_sent_last;
 
   always_ff @(posedge gclk) begin
     if (rst) begin
-      dsc_sent      <= 1'b0;
-      tlo_sent      <= 1'b0;
-      tlo_sent_last <= 1'b0;
+      dsc_sent       <= 1'b0;
+      dsc_sent_write <= 1'b0;
+      tlo_sent       <= 1'b0;
+      tlo_sent_last  <= 1'b0;
     end else begin
-      dsc_sent      <= dsc_tvalid && dsc_tready;
-      tlo_sent      <= tlo_tvalid && tlo_tready;
-      tlo_sent_last <= tlo_tvalid && tlo_tready && tlo_tlast;
+      dsc_sent       <= dsc_tvalid && dsc_tready;
+      dsc_sent_write <= dsc_tvalid && dsc_tready && dsc_tdata[63];
+      tlo_sent       <= tlo_tvalid && tlo_tready;
+      tlo_sent_last  <= tlo_tvalid && tlo_tready && tlo_tlast;
     end
   end
 
@@ -196,6 +199,8 @@
   logic             drain_start;
   logic             drain_start_buffer;
   logic             drain_start_full;
+  logic             write_open;
+  logic             drain_hold;
   logic             drain_active;
   logic [4:0]       latency_max;
 
@@ -255,6 +260,7 @@
     .drain_start            (drain_start),
     .drain_start_buffer     (drain_start_buffer),
     .drain_start_full       (drain_start_full),
+    .drain_hold             (drain_hold),
     .drain_active           (drain_active),
     .drain_valid            (drain_valid),
     .drain_ready            (drain_ready),
@@ -472,6 +478,22 @@
     end
   end
 
+  // A tile's beats follow its write descriptor on the ports: the drain
+  // waits while the last write descriptor pushed has not been handshaken.
+  // A write is pushed only once the drain before it has ended, so at most
+  // one is open.
+  always_ff @(posedge gclk) begin
+    if (rst || pass_start) begin
+      write_open <= 1'b0;
+    end else if (write_push) begin
+      write_open <= 1'b1;
+    end else if (dsc_sent_write) begin
+      write_open <= 1'b0;
+    end
+  end
+
+  assign drain_hold = write_open && !dsc_sent_write;
+
   always_ff @(posedge gclk) begin
     if (read_push || write_push) begin
       desc_data <= {write_push, 7'd0, desc_row, desc_col, desc_block, 11'd0};
diff -ru a/rtl/efov_reg_bridge.sv b/rtl/efov_reg_bridge.sv
--- a/rtl/efov_reg_bridge.sv
+++ b/rtl/efov_reg_bridge.sv
@@ -46,6 +46,7 @@
   logic        ack_level;
   logic        loaded;
   logic        settled;
+  logic        req_low_seen;
   logic        capture;
   logic [31:0] read_hold;
   logic        clk_gate_en;
@@ -143,10 +144,21 @@
     .q   (req_sync)
   );
 
+  // After rrst_clk a request is taken only once req_sync has been seen
+  // low, so that a level left from before an rrst_n reset is never
+  // performed a second time.
+  always_ff @(posedge clk) begin
+    if (rrst_clk) begin
+      req_low_seen <= 1'b0;
+    end else if (!req_sync) begin
+      req_low_seen <= 1'b1;
+    end
+  end
+
   // The held request is copied in the first cycle of req_sync and performed
   // two cycles later, so that a registered table read would see a settled
   // address. Nothing is performed while rst is high: the access waits.
-  assign capture   = req_sync && !ack_level && !loaded;
+  assign capture   = req_sync && req_low_seen && !ack_level && !loaded;
   assign acc_valid = loaded && settled && req_sync && !rst;
 
   // Acknowledge handshake
diff -ru a/rtl/efov_tile_port.sv b/rtl/efov_tile_port.sv
--- a/rtl/efov_tile_port.sv
+++ b/rtl/efov_tile_port.sv
@@ -19,6 +19,7 @@
   input  logic                   drain_start,
   input  logic                   drain_start_buffer,
   input  logic                   drain_start_full,
+  input  logic                   drain_hold,
   output logic                   drain_active,
   output logic                   drain_valid,
   input  logic                   drain_ready,
@@ -69,13 +70,14 @@
   end
 
   // The warp owns its read and write slots and the fill goes before the
-  // drain. A buffer's next tile can arrive while its old, fully blended tile
+  // drain, which starts only once the tile's write descriptor has been
+  // handshaken (drain_hold low). A buffer's next tile can arrive while its old, fully blended tile
   // still drains, so a word is filled only after the drain has read it out.
   // The last tile drains behind its own blend and needs no such check.
   assign fill_blocked = drain_active && drain_full && (drain_buffer == fill_buffer) &&
                         (drain_word <= fill_word);
   assign fill_go      = fill_valid && pass_busy && !warp_next[fill_buffer] && !fill_blocked;
-  assign drain_go     = drain_active && pass_busy && !warp_next[drain_buffer] &&
+  assign drain_go     = drain_active && !drain_hold && pass_busy && !warp_next[drain_buffer] &&
                         !(fill_go && (fill_buffer == drain_buffer)) &&
                         (drain_full || (written_count[drain_buffer] > {1'b0, drain_word})) &&
                         (drain_word[0] || (beats_open != 2'd3));
