--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -7,6 +7,8 @@ module detector #(
   input  logic                      clk_noise,
   input  logic                      clk_profile,
   input  logic                      rst_n,
+  input  logic                      rst_reg_n,
+  input  logic                      dp_reset,
   input  logic                      test_mode,
   input  logic [6:0]                cfg_rows,
   input  logic [2:0]                cfg_noise_alpha,
@@ -860,12 +862,22 @@ module detector #(
   assign position     = position_sum[12] ? 12'd0 : position_sum[11:0];
 
   // REPORT
+  // The push stays out of the datapath reset and is cleared by DP_RESET on the edge on which
+  // that reset asserts. Cleared asynchronously, it reached the register file late in that cycle.
+  // It runs on the ungated clock, so that no gate whose enable that reset reaches decides
+  // whether it clears.
+  always_ff @(posedge clk_mem or negedge rst_reg_n) begin
+    if (!rst_reg_n) begin
+      report_push <= 1'b0;
+    end else begin
+      report_push <= (step == RING_CENTROID) & centroid_done & ~dp_reset;
+    end
+  end
+
   always_ff @(posedge clk_control or negedge rst_n) begin
     if (!rst_n) begin
-      report_push <= 1'b0;
       report_data <= 64'd0;
     end else begin
-      report_push <= (step == RING_CENTROID) & centroid_done;
       if (centroid_step & (centroid_phase == 2'd3)) begin
         case ({step == RING_CENTROID, centroid_column})
           2'b00:   report_data[47:36] <= position;
@@ -1134,7 +1146,7 @@ module detector #(
                     | divider_start | centroid_step                                   // divider_start
                     | centroid_step | centroid_column | (centroid_phase != 2'd0)      // centroid_column, centroid_phase
                     | divider_active                                                  // u_divider
-                    | report_push | centroid_step                                     // report_push, report_data
+                    | centroid_step                                                   // report_data
                     | bist_busy | abandon | select_done
                     | ((step == RING_CENTROID) & centroid_done & snapshot_on)         // snapshot_on, profile_burst
                     | busy | (step != IDLE) | (step_next != IDLE) | tip_pending | tip_last_seen;  // busy
--- a/rtl/report_fifo.sv
+++ b/rtl/report_fifo.sv
@@ -2,6 +2,7 @@
 module report_fifo (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        flush,
   input  logic        push,
   input  logic [63:0] push_data,
   input  logic        pop,
@@ -27,9 +28,9 @@ module report_fifo (
   assign do_push = push & (~full | do_pop);
   assign drop    = push & full & ~do_pop;
 
-  // Every register here loads only on a push or a pop, so busy can enable the
-  // clock gate ahead of the FIFO.
-  assign busy = push | pop;
+  // Every register here loads only on a push, a pop or a flush, so busy can
+  // enable the clock gate ahead of the FIFO.
+  assign busy = push | pop | flush;
 
   // STORAGE
   // The oldest report is always in entry 0 and a pop shifts the rest down,
@@ -66,10 +67,15 @@ module report_fifo (
   end
 
   // OCCUPANCY
+  // DP_RESET empties the FIFO by a flush on the edge on which the datapath reset asserts,
+  // not by a clear, which reached the register file late in that cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       occupied <= '0;
       count    <= '0;
+    end else if (flush) begin
+      occupied <= '0;
+      count    <= '0;
     end else if (do_push && !do_pop) begin
       occupied <= {occupied[6:0], 1'b1};
       count    <= count + 4'd1;
--- a/rtl/srx_core.sv
+++ b/rtl/srx_core.sv
@@ -419,6 +419,8 @@ module srx_core #(
     .clk_noise          (clk_noise),
     .clk_profile        (clk_profile),
     .rst_n              (rst_dp_n),
+    .rst_reg_n          (rst_core_n),
+    .dp_reset           (cfg_dp_reset),
     .test_mode          (test_mode),
     .cfg_rows           (cfg_rows),
     .cfg_noise_alpha    (cfg_noise_alpha),
@@ -561,7 +563,8 @@ module srx_core #(
 
   report_fifo u_report_fifo (
     .clk       (clk_host),
-    .rst_n     (rst_dp_n),
+    .rst_n     (rst_core_n),
+    .flush     (cfg_dp_reset),
     .push      (report_push),
     .push_data (report_data),
     .pop       (report_pop),
