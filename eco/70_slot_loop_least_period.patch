--- a/rtl/slot_loop.sv
+++ b/rtl/slot_loop.sv
@@ -94,11 +94,14 @@ module slot_loop #(
   localparam logic [3:0] LOOP_INTEG = 4'd2;
   localparam logic [3:0] LOOP_KP    = 4'd3;
   localparam logic [3:0] LOOP_CLAMP = 4'd4;
-  localparam logic [3:0] LOOP_START = 4'd5;
-  localparam logic [3:0] LOOP_RAISE = 4'd6;
-  localparam logic [3:0] LOOP_LOWER = 4'd7;
-  localparam logic [3:0] LOOP_FIX   = 4'd8;
-  localparam logic [3:0] LOOP_WRITE = 4'd9;
+  localparam logic [3:0] LOOP_LESS_OFFSET = 4'd5;
+  localparam logic [3:0] LOOP_LESS_FRAMES = 4'd6;
+  localparam logic [3:0] LOOP_LIMIT = 4'd7;
+  localparam logic [3:0] LOOP_START = 4'd8;
+  localparam logic [3:0] LOOP_RAISE = 4'd9;
+  localparam logic [3:0] LOOP_LOWER = 4'd10;
+  localparam logic [3:0] LOOP_FIX   = 4'd11;
+  localparam logic [3:0] LOOP_WRITE = 4'd12;
 
   // BURST TIMER
   logic [15:0] timer;
@@ -698,6 +701,9 @@ module slot_loop #(
     acc_negate = 1'b0;
     if (gain_step && gain_left[0]) begin
       acc_b = {{9{gain_term[15]}}, gain_term};
+    end else if (loop_step == LOOP_LESS_OFFSET || loop_step == LOOP_LESS_FRAMES) begin
+      acc_b      = {9'd0, gain_term};
+      acc_negate = 1'b1;
     end else if (loop_step == LOOP_START && tracking) begin
       acc_b      = {{17{correction[7]}}, correction};
       acc_negate = 1'b1;
@@ -716,11 +722,14 @@ module slot_loop #(
   always_ff @(posedge clk) begin
     if (win_strobe && track_now) begin
       loop_acc <= {integ[23], integ};
-    end else if (win_strobe || loop_step == LOOP_CLAMP) begin
+    end else if (win_strobe || loop_step == LOOP_LIMIT) begin
       loop_acc <= {9'd0, tip_start};
+    end else if (loop_step == LOOP_CLAMP) begin
+      loop_acc <= {9'd0, cfg_burst_period};
     end else if (loop_step == LOOP_INTEG) begin
       loop_acc <= {integ_clamped[23], integ_clamped};
-    end else if (gain_step || loop_step == LOOP_START || loop_step == LOOP_LOWER) begin
+    end else if (gain_step || loop_step == LOOP_START || loop_step == LOOP_LOWER ||
+                 loop_step == LOOP_LESS_OFFSET || loop_step == LOOP_LESS_FRAMES) begin
       loop_acc <= acc_sum;
     end else if ((loop_step == LOOP_RAISE || loop_step == LOOP_FIX) && loop_acc[24]) begin
       loop_acc <= acc_sum;
@@ -734,6 +743,10 @@ module slot_loop #(
     end else if (gain_step) begin
       gain_term <= {gain_term[14:0], 1'b0};
       gain_left <= {1'b0, gain_left[7:1]};
+    end else if (loop_step == LOOP_CLAMP) begin
+      gain_term <= cfg_ring_offset;
+    end else if (loop_step == LOOP_LESS_OFFSET) begin
+      gain_term <= {3'd0, 6'(cfg_tip_frames) + 6'(cfg_ring_frames) + 6'd2, 7'd0};
     end
   end
 
@@ -747,9 +760,26 @@ module slot_loop #(
   assign correct_limit = correct_shift[16] ? -8'sd127 : 8'sd127;
   assign correct_next  = correct_fits ? correct_shift[7:0] : correct_limit;
 
+  // A step earlier is then held to the period's excess over its least value, so that two tip
+  // windows never open closer than the detector's schedule allows. The shared adder forms
+  // the excess, P - RING_OFFSET - 128 x (TIP_FRAMES + RING_FRAMES + 2), in the two steps after
+  // the clamp, and the limit step compares the correction with it. Each subtrahend is first
+  // loaded into the free gain register, so that the settings, which come from the register
+  // file's late clock, reach only register inputs and not the adder. The limit is masked rather
+  // than chosen against a constant, which would be mapped as a synchronous reset.
+  logic       excess_below;   // excess < 0
+  logic       excess_above;   // excess > 127
+  logic       advance_over;
+
+  assign excess_below = loop_acc[24];
+  assign excess_above = !loop_acc[24] && (loop_acc[23:7] != '0);
+  assign advance_over = !correction[7] && (excess_below || (!excess_above && correction[6:0] > loop_acc[6:0]));
+
   always_ff @(posedge clk) begin
     if (loop_step == LOOP_CLAMP) begin
       correction <= correct_next;
+    end else if (loop_step == LOOP_LIMIT && advance_over) begin
+      correction <= {1'b0, loop_acc[6:0] & {7{!excess_below}}};
     end
   end
 
