diff -ru a/rtl/efov.sv b/rtl/efov.sv
--- a/rtl/efov.sv
+++ b/rtl/efov.sv
@@ -5,7 +5,7 @@
 
 module efov #(
   parameter int LANES = 16,
-  parameter bit [7:0] REVISION = 8'h01
+  parameter bit [7:0] REVISION = 8'h02
 ) (
   input  logic         clk,
   input  logic         rst_n,
diff -ru a/rtl/efov_regs.sv b/rtl/efov_regs.sv
--- a/rtl/efov_regs.sv
+++ b/rtl/efov_regs.sv
@@ -6,7 +6,7 @@
 module efov_regs
   import efov_pkg::*;
 #(
-  parameter bit [7:0] REVISION = 8'h01
+  parameter bit [7:0] REVISION = 8'h02
 ) (
   input  logic        clk,
   input  logic        rst,
@@ -67,6 +67,7 @@
   logic                decay_page;
   logic                restricted;
   logic                restricted_write;
+  logic                read_only;
   logic                write_ignored;
   logic [IRQ_BITS-1:0] irq_status;
   logic [IRQ_BITS-1:0] irq_enable;
@@ -104,8 +105,23 @@
     endcase
   end
 
+  // Read-only registers take no write, in any state
+  always_comb begin
+    case (acc_addr)
+      ADDR_STATUS,
+      ADDR_FIT_COUNT,
+      ADDR_ELEV_SUM,
+      ADDR_SEARCH_CYCLES,
+      ADDR_PASS_CYCLES,
+      ADDR_WARP_LATENCY,
+      ADDR_FRAME_COUNT,
+      ADDR_ID: read_only = 1'b1;
+      default: read_only = 1'b0;
+    endcase
+  end
+
   assign restricted_write = reg_write && restricted && !locked;
-  assign write_ignored    = reg_write && restricted && locked;
+  assign write_ignored    = reg_write && ((restricted && locked) || read_only);
 
   // Pose and table writes
   assign cfg_wdata      = acc_wdata;
