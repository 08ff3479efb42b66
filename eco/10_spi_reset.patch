--- a/rtl/spi_target.sv
+++ b/rtl/spi_target.sv
@@ -5,6 +5,7 @@
   input  logic        spi_mosi,
   output logic        spi_miso,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        clk,
   input  logic        clk_host,
   input  logic        rst_core_n,
@@ -22,10 +23,22 @@
   localparam logic [5:0] DATA_PHASE    = 6'd16;
   localparam logic [5:0] LAST_BIT      = 6'd48;
 
-  // SHIFT LOGIC RESET
+  // TRANSFER FLAG
+  // A transfer that starts in reset, or that a reset cuts, is ignored until cs_n rises, so that
+  // its bits are never decoded with a shifted header. Test mode forces the flag, which is clocked
+  // by cs_n and kept out of the scan chains.
+  logic transfer_armed;
   logic shift_rst_n;
 
-  assign shift_rst_n = rst_n & ~spi_cs_n;
+  always_ff @(negedge spi_cs_n or negedge rst_n) begin
+    if (!rst_n) begin
+      transfer_armed <= 1'b0;
+    end else begin
+      transfer_armed <= 1'b1;
+    end
+  end
+
+  assign shift_rst_n = rst_n & ~spi_cs_n & (transfer_armed | test_mode);
 
   // RECEIVE SHIFT
   logic [5:0]  bit_count;
--- a/rtl/srx_core.sv
+++ b/rtl/srx_core.sv
@@ -477,6 +477,7 @@
     .spi_mosi  (spi_mosi),
     .spi_miso  (spi_miso),
     .rst_n     (rst_n),
+    .test_mode (test_mode),
     .clk       (clk_core),
     .clk_host  (clk_host),
     .rst_core_n(rst_core_n),
