--- a/nlc.sv
+++ b/nlc.sv
@@ -149,6 +149,7 @@
   logic                          convert_start;
   logic [BRANCHES-1:0]           convert_busy;
   logic [BRANCHES-1:0]           conv_saturated;
+  logic                          cor_clamped;
   logic [BRANCHES-1:0]           shadow_ready;
 
   // Canonical state access
@@ -333,6 +334,7 @@
     .swap               (swap),
     .shadow_ready       (shadow_ready),
     .conv_saturated     (conv_saturated),
+    .cor_clamped        (cor_clamped),
     .state_read_index   (state_read_index),
     .state_read_value   (state_read_value),
     .state_write        (state_write),
@@ -431,7 +433,8 @@
     .delayed_valid (delayed_valid),
     .delayed_data  (delayed_data),
     .cor_data      (cor_data),
-    .cor_valid     (cor_valid)
+    .cor_valid     (cor_valid),
+    .cor_clamped   (cor_clamped)
   );
 
   nlc_capture u_capture (
--- a/nlc_ahb_regs.sv
+++ b/nlc_ahb_regs.sv
@@ -38,7 +38,7 @@
   localparam logic [15:0] ID_ADDR         = 16'h0000;
   localparam logic [15:0] FAB_STATUS_ADDR = 16'h0004;
   localparam logic [15:0] ID_VALUE        = 16'h4E4C;
-  localparam logic [7:0]  VERSION         = 8'd1;
+  localparam logic [7:0]  VERSION         = 8'd2;
 
   typedef enum logic [1:0] {
     READY,
--- a/nlc_correct.sv
+++ b/nlc_correct.sv
@@ -15,7 +15,10 @@
   input  logic [WORD_W-1:0]                  delayed_data,
 
   output logic [OUT_WORD_W-1:0]              cor_data,
-  output logic                               cor_valid
+  output logic                               cor_valid,
+
+  // A lane of the word in stage 10 was clamped, at stage 8 or 9
+  output logic                               cor_clamped
 );
 
   localparam int SUM_W  = OUT_W + 2;
@@ -27,6 +30,7 @@
   logic [OUT_W-1:0]      transport  [LANES];
   logic                  difference_valid;
   logic                  transport_valid;
+  logic [LANES-1:0]      lane_clamped;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
 
@@ -56,6 +60,18 @@
       end
     end
 
+    // Clamp at the branch sum, carried with the sum to stage 9. One estimate
+    // (BRANCHES = 1) cannot overflow, so there is no register.
+    logic sum_clamped;
+
+    if (BRANCHES > 1) begin : g_sum_clamp
+      always_ff @(posedge clk) begin
+        sum_clamped <= !bypass && total_overflow;
+      end
+    end else begin : g_sum_exact
+      assign sum_clamped = 1'b0;
+    end
+
     // Stage 9: subtraction from the scaled input sample
     logic [SAMPLE_W-1:0] sample;
     logic [DIFF_W-1:0]   diff;
@@ -69,7 +85,8 @@
     assign diff_limit    = {diff[DIFF_W-1], {(OUT_W-1){~diff[DIFF_W-1]}}};
 
     always_ff @(posedge clk) begin
-      difference[lane] <= diff_overflow ? diff_limit : diff[OUT_W-1:0];
+      difference[lane]    <= diff_overflow ? diff_limit : diff[OUT_W-1:0];
+      lane_clamped[lane]  <= diff_overflow || sum_clamped;
     end
 
     // Stage 10: east transport
@@ -90,6 +107,11 @@
 
   end
 
+  // Clamp event of the word in stage 10, one cycle ahead of its cor_valid
+  // edge. The lane flags are not reset: difference_valid, which is, qualifies
+  // them.
+  assign cor_clamped = difference_valid && |lane_clamped;
+
   // Valid flags, stages 9 to 11
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/nlc_smp_regs.sv
+++ b/nlc_smp_regs.sv
@@ -48,6 +48,7 @@
   input  logic                    swap,
   input  logic [BRANCHES-1:0]     shadow_ready,
   input  logic [BRANCHES-1:0]     conv_saturated,
+  input  logic                    cor_clamped,
 
   // Canonical state access
   output logic [4:0]              state_read_index,
@@ -199,6 +200,7 @@
   // Local read data
   // --------------------------------------------------------------------------
   logic        conv_sat_flag;
+  logic        cor_sat_flag;
   logic        capture_flag;
   logic        pass_flag;
   logic [15:0] swap_count;
@@ -209,7 +211,8 @@
     local_read = '0;
     case (local_offset)
       8'h00: local_read = {29'd0, bypass, auto_repeat, swap_enable};
-      8'h08: local_read = {23'd0, pass_flag, capture_flag, conv_sat_flag, &shadow_ready, seq_busy, seq_state};
+      8'h08: local_read = {22'd0, cor_sat_flag, pass_flag, capture_flag, conv_sat_flag, &shadow_ready, seq_busy,
+                           seq_state};
       8'h0C: local_read = {16'd0, swap_count};
       8'h10: local_read = {16'd0, err_offset};
       8'h14: local_read = {16'd0, flush_cycles};
@@ -479,6 +482,7 @@
       conv_sat_flag <= 1'b0;
       capture_flag  <= 1'b0;
       pass_flag     <= 1'b0;
+      cor_sat_flag  <= 1'b0;
       swap_count    <= '0;
     end else begin
       if (|conv_saturated) begin
@@ -496,6 +500,11 @@
       end else if (status_write && access_data[8]) begin
         pass_flag <= 1'b0;
       end
+      if (cor_clamped) begin
+        cor_sat_flag <= 1'b1;
+      end else if (status_write && access_data[9]) begin
+        cor_sat_flag <= 1'b0;
+      end
       if (swap) begin
         swap_count <= swap_count + 16'd1;
       end
