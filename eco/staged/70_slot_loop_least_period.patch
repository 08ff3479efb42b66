--- a/rtl/slot_loop.sv
+++ b/rtl/slot_loop.sv
@@ -737,14 +737,34 @@ module slot_loop #(
     end
   end
 
+  // A step earlier is held to the period's excess over its least value, so that two tip
+  // windows never open closer than the detector's schedule allows. The settings arrive on
+  // the register file's late clock, so the excess is formed in two registered steps while
+  // the loop works, three cycles or more before the clamp reads it.
+  logic        loop_busy;
+  logic [16:0] period_less_offset;  // P - RING_OFFSET, signed
+  logic [17:0] period_excess;       // P - RING_OFFSET - 128 x (TIP_FRAMES + RING_FRAMES + 2), signed
+  logic [7:0]  advance_limit;
+
+  assign loop_busy = loop_step != LOOP_IDLE;
+
+  always_ff @(posedge clk) begin
+    if (loop_busy) begin
+      period_less_offset <= {1'b0, cfg_burst_period} - {1'b0, cfg_ring_offset};
+      period_excess      <= {period_less_offset[16], period_less_offset} - {6'(cfg_tip_frames) + 6'(cfg_ring_frames) + 6'd2, 7'd0};
+    end
+  end
+
+  assign advance_limit = period_excess[17] ? 8'd0 : (period_excess > 18'd127) ? 8'd127 : {1'b0, period_excess[6:0]};
+
   // The limit is picked by the sign and the in-range value is the outer choice. A constant on
   // the outer choice would be mapped as a synchronous set, and the clock gate would be lost.
   logic       correct_fits;
   logic [7:0] correct_limit;
   logic [7:0] correct_next;
 
-  assign correct_fits  = $signed(correct_shift) <= 17'sd127 && $signed(correct_shift) >= -17'sd127;
-  assign correct_limit = correct_shift[16] ? -8'sd127 : 8'sd127;
+  assign correct_fits  = $signed(correct_shift) <= $signed({9'd0, advance_limit}) && $signed(correct_shift) >= -17'sd127;
+  assign correct_limit = correct_shift[16] ? -8'sd127 : advance_limit;
   assign correct_next  = correct_fits ? correct_shift[7:0] : correct_limit;
 
   always_ff @(posedge clk) begin
