--- a/rtl/det_slice.sv
+++ b/rtl/det_slice.sv
@@ -9,6 +9,7 @@ module det_slice (
   input  logic [15:0] noise_spread,
   input  logic        score_clear,
   input  logic        score_en,
+  input  logic        bist_busy,
   output logic [15:0] mag,
   output logic        above,
   output logic [23:0] score
@@ -158,10 +159,25 @@ module det_slice (
     end
   end
 
+  // CHECKS
+  // A BIST start cuts the pass in hand, and lane reads already issued still load the queue
+  // after the noise reads have stopped. Such a pass is left unchecked until the next one clears it.
+  logic pass_cut;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_cut <= 1'b0;
+    end else if (bist_busy) begin
+      pass_cut <= 1'b1;
+    end else if (score_clear) begin
+      pass_cut <= 1'b0;
+    end
+  end
+
   // A threshold must find its magnitude waiting, and no magnitude may be pushed out unscored.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-    end else begin
+    end else if (!pass_cut && !bist_busy) begin
       assert (!(threshold_valid && (held == 2'd0)));
       assert (!(word_valid && !threshold_valid && (held == 2'd2)));
     end
--- a/rtl/srx_core.sv
+++ b/rtl/srx_core.sv
@@ -403,6 +403,7 @@ module srx_core #(
       .noise_spread (slice_noise_spread[h]),
       .score_clear  (slice_score_clear),
       .score_en     (slice_score_en[h]),
+      .bist_busy    (bist_busy),
       .mag          (slice_mag[h]),
       .above        (slice_above[h]),
       .score        (slice_score[h])
