--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -61,6 +61,7 @@
   logic       descending;
   logic       address_last;
   logic       address_done;
+  logic       march_start;
   logic [1:0] drain_count;
 
   assign two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
@@ -76,6 +77,12 @@
 
   assign element_end = running & address_done & address_last;
 
+  // GUARD
+  // The memories allow no access in the cycle before and after BIST_EN changes, so bist_en rises
+  // one cycle after busy and the march starts two cycles later. At the end bist_en falls after
+  // the first drain cycle, two cycles before busy.
+  assign march_start = ~running & (element != LAST_ELEMENT) & (drain_count == 2'd1);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy        <= 1'b0;
@@ -83,18 +90,21 @@
       element     <= '0;
       second_op   <= 1'b0;
       drain_count <= '0;
+      bist_en     <= 1'b0;
     end else if (start) begin
       busy        <= 1'b1;
-      running     <= 1'b1;
+      running     <= 1'b0;
       element     <= '0;
       second_op   <= 1'b0;
       drain_count <= '0;
+      bist_en     <= 1'b0;
     end else if (busy) begin
       busy        <= running | (busy & (drain_count != DRAIN_CYCLES));
-      running     <= running & ~(element_end & (element == LAST_ELEMENT));
+      running     <= (running & ~(element_end & (element == LAST_ELEMENT))) | march_start;
       element     <= element + 3'(element_end & (element != LAST_ELEMENT));
       second_op   <= running & ~address_done;
-      drain_count <= drain_count + 2'(busy & ~running);
+      drain_count <= running ? 2'd0 : drain_count + 2'(busy);
+      bist_en     <= busy & (running | (element != LAST_ELEMENT) | (drain_count == 2'd0));
     end
   end
 
@@ -112,8 +122,6 @@
     end
   end
 
-  assign bist_en = busy;
-
   // MEMORY PORT
   // The port and compare registers settle to fixed values before busy falls, and the address
   // register already equals the address counter, so they are loaded only while busy.
--- a/rtl/sram_acc.sv
+++ b/rtl/sram_acc.sv
@@ -9,6 +9,7 @@
   input  logic [8:0]  wr_addr,
   input  logic [31:0] wr_data,
   input  logic        bist_en,
+  input  logic        bist_busy,
   input  logic        bist_wen,
   input  logic        bist_ren,
   input  logic [8:0]  bist_addr,
@@ -17,10 +18,16 @@
 
   logic [31:0] a_dout;
   logic [31:0] b_dout_unused;
+  logic        read_enable;
+  logic        write_enable;
+
+  // BIST owns the memory while busy, which spans the idle cycles around each BIST_EN change.
+  assign read_enable  = rd_en & ~bist_busy;
+  assign write_enable = wr_en & ~bist_busy;
 
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (rd_en),
+    .A_MEN       (read_enable),
     .A_WEN       (1'b0),
     .A_REN       (rd_en),
     .A_ADDR      (rd_addr),
@@ -37,7 +44,7 @@
     .A_BIST_DIN  (bist_din),
     .A_BIST_BM   ({32{1'b1}}),
     .B_CLK       (clk),
-    .B_MEN       (wr_en),
+    .B_MEN       (write_enable),
     .B_WEN       (wr_en),
     .B_REN       (1'b0),
     .B_ADDR      (wr_addr),
--- a/rtl/sram_noise.sv
+++ b/rtl/sram_noise.sv
@@ -8,6 +8,7 @@
   input  logic [63:0] wdata,
   output logic [63:0] rdata,
   input  logic        bist_en,
+  input  logic        bist_busy,
   input  logic        bist_wen,
   input  logic        bist_ren,
   input  logic [8:0]  bist_addr,
@@ -15,10 +16,14 @@
 );
 
   logic [63:0] dout;
+  logic        memory_enable;
+
+  // BIST owns the memory while busy, which spans the idle cycles around each BIST_EN change.
+  assign memory_enable = en & ~bist_busy;
 
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (en),
+    .A_MEN       (memory_enable),
     .A_WEN       (en & we),
     .A_REN       (en & ~we),
     .A_ADDR      (addr),
--- a/rtl/sram_profile.sv
+++ b/rtl/sram_profile.sv
@@ -8,6 +8,7 @@
   input  logic [15:0] wdata,
   output logic [15:0] rdata,
   input  logic        bist_en,
+  input  logic        bist_busy,
   input  logic        bist_wen,
   input  logic        bist_ren,
   input  logic [7:0]  bist_addr,
@@ -15,10 +16,14 @@
 );
 
   logic [15:0] dout;
+  logic        memory_enable;
+
+  // BIST owns the memory while busy, which spans the idle cycles around each BIST_EN change.
+  assign memory_enable = en & ~bist_busy;
 
   RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (en),
+    .A_MEN       (memory_enable),
     .A_WEN       (en & we),
     .A_REN       (en & ~we),
     .A_ADDR      (addr),
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -599,6 +599,7 @@
     .wdata     (noise_wdata),
     .rdata     (noise_dout),
     .bist_en   (bist_en),
+    .bist_busy (bist_busy),
     .bist_wen  (bist_wen),
     .bist_ren  (bist_ren),
     .bist_addr (bist_addr),
@@ -1077,6 +1078,7 @@
     .wdata     (profile_wdata),
     .rdata     (profile_dout),
     .bist_en   (bist_en),
+    .bist_busy (bist_busy),
     .bist_wen  (bist_wen & ~bist_addr[8]),
     .bist_ren  (bist_ren & ~bist_addr[8]),
     .bist_addr (bist_addr[7:0]),
--- a/rtl/srx_core.sv
+++ b/rtl/srx_core.sv
@@ -220,10 +220,11 @@
   assign hyp_gate_en = burst_hyp_en | det_hyp_busy | {NUM_HYP{bist_busy}};
 
   // A memory ignores every clock edge without an access, so its gate opens for
-  // the edges that carry one and for the whole BIST run.
-  assign acc_clk_en     = acc_rd_en | acc_wr_en | {NUM_HYP{bist_en}};
-  assign noise_clk_en   = noise_mem_en | bist_en;
-  assign profile_clk_en = profile_mem_en | bist_en;
+  // the edges that carry one and for the whole BIST run. The run is taken from
+  // busy, which also covers the idle edges on which the memory sees BIST_EN change.
+  assign acc_clk_en     = acc_rd_en | acc_wr_en | {NUM_HYP{bist_busy}};
+  assign noise_clk_en   = noise_mem_en | bist_busy;
+  assign profile_clk_en = profile_mem_en | bist_busy;
 
   // The host gate opens only in a cycle in which a register on clk_host loads,
   // so each host unit's busy output covers every load condition of its
@@ -385,6 +386,7 @@
       .wr_addr   (acc_wr_addr[h]),
       .wr_data   (acc_wr_data[h]),
       .bist_en   (bist_en),
+      .bist_busy (bist_busy),
       .bist_wen  (bist_wen),
       .bist_ren  (bist_ren),
       .bist_addr (bist_addr),
