--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -359,6 +359,58 @@
     if (irq_n !== level) fail($sformatf("%s: irq_n is %b, expected %b", what, irq_n, level));
   endtask
 
+  // Transfer with rst_n moving under it. rst_n is pulled low for RESET_CYCLES
+  // after the SCLK fall that follows rising edge low_after, or before spi_cs_n
+  // falls if low_after is negative, and released after the fall that follows
+  // rising edge high_after (edge 0 is the fall of spi_cs_n). Each step waits
+  // for an osc_clk edge first, so that rst_n never moves on one.
+  localparam int RESET_CYCLES = 20;
+
+  bit miso_watch = 1'b0;
+  bit miso_rose = 1'b0;
+  always @(posedge spi_miso) if (miso_watch) miso_rose = 1'b1;
+
+  task automatic spi_shift_across_reset(input logic [95:0] tx, input int clocks, input int low_after,
+                                        input int high_after, input string what);
+    spi_acquire();
+    if (low_after < 0) begin
+      @(posedge osc_clk);
+      #1 rst_n = 1'b0;
+      wait_cycles(RESET_CYCLES);
+    end
+    if (spi_miso !== 1'b0) fail("spi_miso is not low while spi_cs_n is high");
+    miso_rose = 1'b0;
+    miso_watch = 1'b1;
+    spi_cs_n = 1'b0;
+    spi_mosi = tx[95];
+    for (int i = 0; i <= clocks; i++) begin
+      if (i > 0) begin
+        spi_sclk = 1'b1;
+        #(SPI_HALF_NS);
+        spi_sclk = 1'b0;
+        spi_mosi = (i < 96) ? tx[95-i] : 1'b1;
+      end
+      if (i == low_after) begin
+        @(posedge osc_clk);
+        #1 rst_n = 1'b0;
+        wait_cycles(RESET_CYCLES);
+      end
+      if (i == high_after) begin
+        @(posedge osc_clk);
+        #1 rst_n = 1'b1;
+      end
+      #(i == 0 ? SPI_LEAD_NS : SPI_HALF_NS);
+    end
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+    miso_watch = 1'b0;
+    if (miso_rose) fail($sformatf("%s: spi_miso rose before spi_cs_n rose", what));
+    #(SPI_GAP_NS);
+    if (spi_miso !== 1'b0) fail("spi_miso is not low after spi_cs_n rose");
+    spi_transfers++;
+    spi_release();
+  endtask
+
   // VECTORS
   logic [31:0] stream_mem[0:MAX_WORDS];
   logic [63:0] report_mem[0:MAX_REPORTS + 1];
@@ -728,6 +780,9 @@
     spi_release();
   endtask
 
+  realtime reset_rise_ns = 0.0;
+  always @(posedge rst_n) reset_rise_ns = $realtime;
+
   task automatic chip_reset(input int release_cycles = 2);
     reader_on = 1'b0;
     afe_source = SOURCE_IDLE;
@@ -1318,17 +1373,69 @@
     end
   endtask
 
+  // TRANSFERS ACROSS rst_n
+  task automatic expect_unwritten(input string what);
+    reg_expect(REG_CTRL, 32'h0, '1, what);
+    for (int addr = 0; addr < 32; addr++)
+      if (writable_bits(addr) != 0) reg_expect(7'(addr), reset_value(addr), '1, what);
+  endtask
+
+  task automatic expect_next_transfer(input string what);
+    reg_write(REG_SCORE_MIN, 32'h0012_3456);
+    reg_expect(REG_SCORE_MIN, 32'h0012_3456, '1, what);
+  endtask
+
+  // Each transfer below begins in reset or meets one, so it must be ignored to
+  // its end. A target that decodes it from the first SCLK edge after rst_n
+  // rises, as release 1.1 did, turns each into a write that lands.
+  task automatic check_reset_transfers();
+    chip_reset();
+
+    // A PROFILE_DATA read begun in reset, released before its first SCLK edge.
+    // Served, it would increment PROFILE_ADDR.
+    spi_shift_across_reset({1'b1, REG_PROFILE_DATA, 88'h0}, 48, -1, 0, "PROFILE_DATA read begun in reset");
+    expect_unwritten("after a PROFILE_DATA read begun in reset");
+    expect_next_transfer("write after a read begun in reset");
+
+    // A CTRL read with its first SCLK edge in reset. Shifted by one bit it is a
+    // write of 0 to HYP_ENABLE.
+    spi_shift_across_reset({1'b1, REG_CTRL, 88'h0}, 48, -1, 1, "CTRL read begun in reset");
+    expect_unwritten("after a CTRL read with its first SCLK edge in reset");
+    expect_next_transfer("write after a CTRL read begun in reset");
+
+    // A CTRL write of 0x4000_0007 with two SCLK edges in reset and two extra
+    // clocks. Shifted by two bits it is a write of 0x1F to IRQ_ENABLE.
+    spi_shift_across_reset({1'b0, REG_CTRL, 32'h4000_0007, 56'hFF_FFFF_FFFF_FFFF}, 42, -1, 2,
+                           "CTRL write begun in reset");
+    expect_unwritten("after a CTRL write with two SCLK edges in reset");
+    expect_next_transfer("write after a CTRL write begun in reset");
+
+    // A SCORE_MIN write with a reset pulse after its eighth SCLK edge and eight
+    // extra clocks. Its last 40 bits are a write of 5 to HYP_ENABLE.
+    spi_shift_across_reset({1'b0, REG_SCORE_MIN, 32'h0212_3456, 8'h05, 48'h0}, 48, 8, 8,
+                           "SCORE_MIN write with a reset pulse inside");
+    expect_unwritten("after a SCORE_MIN write with a reset pulse inside");
+    expect_next_transfer("write after a transfer with a reset pulse inside");
+  endtask
+
   // RESET CHECKS
   task automatic check_resets();
     logic [31:0] value;
 
-    // First access after rst_n: a read that starts as rst_n rises, and a write
-    // that starts in the first cycle after it
+    // First access after rst_n. A transfer that starts as rst_n rises may be
+    // served or ignored, but only as a whole. One that starts a core period
+    // later must be served.
     chip_reset(0);
-    reg_expect(REG_ID, ID_VALUE, '1, "read that starts as rst_n rises");
+    reg_read(REG_ID, value);
+    check(value == ID_VALUE || value == 32'h0,
+          $sformatf("read that starts as rst_n rises gives 0x%08h, neither ID nor an ignored read", value));
+    chip_reset(1);
+    check($realtime - reset_rise_ns > period_ns - 0.01 && $realtime - reset_rise_ns < period_ns + 0.01,
+          $sformatf("transfer starts %0.2f ns after rst_n rises, not one core period", $realtime - reset_rise_ns));
+    reg_expect(REG_ID, ID_VALUE, '1, "read that starts one core period after rst_n rises");
     chip_reset(1);
     reg_write(REG_SCORE_MIN, 32'h00AB_CDEF);
-    reg_expect(REG_SCORE_MIN, 32'h00AB_CDEF, '1, "write that starts in the first cycle after rst_n rises");
+    reg_expect(REG_SCORE_MIN, 32'h00AB_CDEF, '1, "write that starts one core period after rst_n rises");
 
     // Transfers cut by spi_cs_n
     spi_cut({1'b0, REG_SCORE_MIN, 32'h0011_1111, 24'h0}, 39);
@@ -1344,6 +1451,8 @@
     reg_expect(REG_SCORE_MIN, 32'h0033_3333, '1, "write after a cut transfer");
     reg_expect(REG_HYP_ENABLE, ALL_HYP, '1, "write cut after 30 clocks");
 
+    check_reset_transfers();
+
     // DP_RESET in a ring window. An early marker in the gap of burst 1 moves
     // every later marker to word 88 modulo 128 and leaves an error to keep.
     chip_reset();
