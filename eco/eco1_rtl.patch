--- a/nlc.sv
+++ b/nlc.sv
@@ -543,7 +543,7 @@
     nlc_cal_store u_cal_store (
       .clk               (clk_smp_core),
       .rst_n             (smp_rst_n),
-      .scan_en           (scan_en),
+      .test_mode         (test_mode),
       .load_start        (load_start),
       .store_start       (store_start),
       .set_index         (set_index),
--- a/nlc_cal_store.sv
+++ b/nlc_cal_store.sv
@@ -4,7 +4,7 @@
 module nlc_cal_store (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         scan_en,
+  input  logic         test_mode,
 
   // Sequencer
   input  logic         load_start,
@@ -44,6 +44,8 @@
   logic [7:0]   ram_address;
   logic [127:0] ram_write_data;
   logic [127:0] ram_read_data;
+  logic         ram_access;
+  logic         cal_armed;
 
   // Read return tags
   logic         read_pending;
@@ -110,10 +112,21 @@
   // --------------------------------------------------------------------------
   // Calibration macro
   // --------------------------------------------------------------------------
+  // ECO 1: while test_mode is high, in shift and in capture, the macro is
+  // neither clocked nor enabled, so that no scan test changes the stored sets,
+  // and its gate has no test enable. After test mode the macro stays closed
+  // until the domain reset has been seen, because the registers that drive
+  // its pins hold chain data until then. cal_armed is kept off the chains.
+  always_ff @(posedge clk) begin
+    cal_armed <= ~test_mode & (cal_armed | ~rst_n);
+  end
+
+  assign ram_access = ram_enable & cal_armed & ~test_mode;
+
   nlc_sram_256x128 u_ram (
     .clk         (clk),
-    .test_enable (scan_en),
-    .enable      (ram_enable),
+    .test_enable (1'b0),
+    .enable      (ram_access),
     .write       (ram_write),
     .address     (ram_address),
     .write_data  (ram_write_data),
--- a/nlc_sram_256x128.sv
+++ b/nlc_sram_256x128.sv
@@ -14,7 +14,8 @@
   logic clk_gated;
 
   // The macro's clock pin draws the same energy on every edge, enabled or not,
-  // so an idle macro is given no edge. Shift keeps the clock running.
+  // so an idle macro is given no edge. The calibration store ties test_enable
+  // low and closes enable in test mode (ECO 1), so shift gives it no edge.
   nlc_icg u_clock_gate (
     .clk         (clk),
     .enable      (enable),
