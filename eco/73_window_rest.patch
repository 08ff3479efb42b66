diff --git a/rtl/detector.sv b/rtl/detector.sv
index 17cdfbc..2351ced 100644
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -24,7 +24,7 @@ module detector #(
   input  logic [8:0]                burst_number,
   input  logic [NUM_HYP-1:0]        burst_hyp_en,
   input  logic                      burst_locked,
-  input  logic                      burst_invalid,
+  input  logic                      ring_invalid,
   output logic [NUM_HYP-1:0]        det_rd_en,
   output logic [8:0]                det_rd_addr,
   output logic [NUM_HYP-1:0]        slice_load,
@@ -276,7 +276,7 @@ module detector #(
   assign update_done   = (step == UPDATE) & (pass_time == UPDATE_LAST);
   assign ring_go       = (step == RING_WAIT) & ring_ready;
   assign abandon       = (step == RING_WAIT) & ~ring_pending & newer_burst;
-  assign update_go     = ~burst_invalid & |(run_hyp_en & pair_hyps(run_pair));
+  assign update_go     = ~ring_invalid & |(run_hyp_en & pair_hyps(run_pair));
 
   always_comb begin
     step_next = step;
@@ -887,7 +887,7 @@ module detector #(
         endcase
       end
       if ((step == RING_CENTROID) & centroid_done) begin
-        report_data[63:48] <= {burst_invalid, run_hop, run_locked, 1'b0, run_winner, run_number};
+        report_data[63:48] <= {ring_invalid, run_hop, run_locked, 1'b0, run_winner, run_number};
       end
     end
   end
diff --git a/rtl/slot_loop.sv b/rtl/slot_loop.sv
index 52929bd..b7e0334 100644
--- a/rtl/slot_loop.sv
+++ b/rtl/slot_loop.sv
@@ -41,7 +41,7 @@ module slot_loop #(
   output logic [8:0]               burst_number,
   output logic [NUM_HYP-1:0]       burst_hyp_en,
   output logic                     burst_locked,
-  output logic                     burst_invalid,
+  output logic                     ring_invalid,
   output logic                     burst_active,
   output logic [15:0]              tip_start,
   output logic [7:0]               loop_error,
@@ -128,6 +128,14 @@ module slot_loop #(
     end
   end
 
+  // DETECTOR REST
+  // A tip window opens only once 256 samples have passed after the last ring sample of the
+  // burst before, as at the least period, so that the detector has finished that burst and
+  // the loop holds its winner and peak. If the timer meets TIP_START sooner, as it can after
+  // a restart, that period has no burst.
+  logic       rest_busy;
+  logic [7:0] rest_count;
+
   // WINDOW SEQUENCER
   logic [1:0]  window;
   logic [15:0] position;      // index of the next sample in the window or gap, zero when idle
@@ -142,7 +150,7 @@ module slot_loop #(
   logic        ring_last;
 
   assign position_inc = position + 16'd1;
-  assign tip_open     = smp_valid & cfg_run & (window == WINDOW_IDLE) & (timer == tip_start);
+  assign tip_open     = smp_valid & cfg_run & (window == WINDOW_IDLE) & (timer == tip_start) & !rest_busy;
   assign in_tip       = tip_open | (window == WINDOW_TIP);
   assign in_ring      = window == WINDOW_RING;
   assign in_window    = in_tip | in_ring;
@@ -175,6 +183,19 @@ module slot_loop #(
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rest_busy  <= 1'b0;
+      rest_count <= '0;
+    end else if (smp_valid && ring_last) begin
+      rest_busy  <= 1'b1;
+      rest_count <= '0;
+    end else if (smp_valid && rest_busy) begin
+      rest_busy  <= rest_count != 8'd255;
+      rest_count <= rest_count + 8'd1;
+    end
+  end
+
   // FIRST PASS OF A WINDOW
   logic       first_active;   // the next window sample is one of the first 128
   logic [6:0] first_count;
@@ -236,6 +257,7 @@ module slot_loop #(
   logic               burst_seen;
   logic [NUM_HYP-1:0] lock_mask;
   logic               burst_error;
+  logic               burst_invalid;
 
   always_comb begin
     for (int h = 0; h < NUM_HYP; h++) begin
@@ -269,6 +291,16 @@ module slot_loop #(
     end
   end
 
+  // The detector reports the burst after its ring window has ended, when the next tip window
+  // may already be open, so the flag is kept from the last ring sample.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_invalid <= 1'b0;
+    end else if (smp_valid && ring_last) begin
+      ring_invalid <= burst_invalid | burst_error;
+    end
+  end
+
   // Falls only after the last ring tag, because the broadcast still needs the edge that registers it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -804,4 +836,14 @@ module slot_loop #(
     end
   end
 
+  // CHECKS
+  // The winner and peak of the burst before must be final before the next tip window opens.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+    end else if (window == WINDOW_TIP) begin
+      assert (!peak_strobe);
+      assert (!(win_strobe && win_valid));
+    end
+  end
+
 endmodule
diff --git a/rtl/srx_core.sv b/rtl/srx_core.sv
index ad16177..58f0f06 100644
--- a/rtl/srx_core.sv
+++ b/rtl/srx_core.sv
@@ -109,7 +109,7 @@ module srx_core #(
   logic [8:0]         burst_number;
   logic [NUM_HYP-1:0] burst_hyp_en;
   logic               burst_locked;
-  logic               burst_invalid;
+  logic               ring_invalid;
   logic               burst_active;
   logic [15:0]        loop_tip_start;
   logic [7:0]         loop_error;
@@ -300,7 +300,7 @@ module srx_core #(
     .burst_number      (burst_number),
     .burst_hyp_en      (burst_hyp_en),
     .burst_locked      (burst_locked),
-    .burst_invalid     (burst_invalid),
+    .ring_invalid      (ring_invalid),
     .burst_active      (burst_active),
     .tip_start         (loop_tip_start),
     .loop_error        (loop_error),
@@ -436,7 +436,7 @@ module srx_core #(
     .burst_number       (burst_number),
     .burst_hyp_en       (burst_hyp_en),
     .burst_locked       (burst_locked),
-    .burst_invalid      (burst_invalid),
+    .ring_invalid       (ring_invalid),
     .det_rd_en          (det_rd_en),
     .det_rd_addr        (det_rd_addr),
     .slice_load         (slice_load),
