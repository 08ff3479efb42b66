--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -79,8 +79,9 @@
   localparam int SPI_READ_EDGE8_CYCLES = 88;
   localparam int STALL_CYCLES = 20000;
   localparam int BIST_CYCLES = 40000;
-  localparam int BIST_PIN_CYCLES = 5126;       // from the edge that first samples bist_start high
-  localparam int BIST_WRITE_CYCLES = 5125;     // from the cycle in which the CTRL write takes effect
+  localparam int BIST_PIN_CYCLES = 5128;       // from the edge that first samples bist_start high
+  localparam int BIST_WRITE_CYCLES = 5127;     // from the cycle in which the CTRL write takes effect
+  localparam int BIST_BUSY_CYCLES = 5126;      // from the fall of bist_done to its rise
   localparam int WRITE_EFFECT_CYCLES = 8;
   localparam int LATENCY_LIMIT = 650;
   localparam int LATENCY_TIMEOUT = 5000;
@@ -266,6 +267,13 @@
     bist_done_rises++;
   end
 
+  longint bist_fall_cycle = 0;
+  int unsigned bist_fall_word = 0;
+  always @(negedge bist_done) begin
+    bist_fall_cycle = cycle;
+    bist_fall_word = words_sent;
+  end
+
   // SPI HOST
   bit spi_taken = 1'b0;
   longint spi_edge_cycle = 0;
@@ -839,6 +847,13 @@
     if (duration != BIST_PIN_CYCLES)
       fail($sformatf("%s: bist_done rose %0d cycles after the edge that sampled bist_start, expected %0d",
                      what, duration, BIST_PIN_CYCLES));
+    if (was_done) check_bist_busy_length(what);
+  endtask
+
+  task automatic check_bist_busy_length(input string what);
+    if (bist_done_cycle - bist_fall_cycle != BIST_BUSY_CYCLES)
+      fail($sformatf("%s: bist_done was low for %0d cycles, expected %0d", what, bist_done_cycle - bist_fall_cycle,
+                     BIST_BUSY_CYCLES));
   endtask
 
   // Register start: the write takes effect on one of the WRITE_EFFECT_CYCLES edges after the 40th SCLK edge.
@@ -1675,6 +1690,67 @@
         fail($sformatf("burst %0d overlapped BIST (last burst before its end %0d) and has a report",
                        collected[i][56:48], value[8:0]));
     end
+
+    check_bist_windows();
+  endtask
+
+  // BIST AROUND THE WINDOWS
+  // A two-frame tip window makes every lane read and write its accumulators in
+  // the second tip frame. In the ring window the lanes write and the detector
+  // reads the tip entries. Burst 1 opens at word 1024 only if burst 0 won, so
+  // each case checks the oldest reports afterwards.
+  localparam logic [31:0] GUARD_WINDOW = 32'h0000_0012;
+  localparam int GUARD_TIP_END = 256;
+  localparam int GUARD_RING_END = 384;
+  localparam int SPI_WRITE_WORDS = 228;  // from the fall of spi_cs_n to the 40th SCLK edge of a write
+
+  task automatic bist_guard_result(input int bursts, input string what);
+    logic [31:0] high, low;
+    reg_expect(REG_BIST_RESULT, 32'h0, '1, {what, ": BIST_RESULT"});
+    reg_expect(REG_STATUS, ST_BIST_DONE, ST_BIST, {what, ": STATUS"});
+    for (int burst = 0; burst < bursts; burst++) begin
+      reg_read(REG_REPORT_HI, high);
+      reg_read(REG_REPORT_LO, low);
+      if ({high, low} !== pen_report(0, burst, 0))
+        fail($sformatf("%s: oldest reports are not those of bursts 0 to %0d (%016h), so the windows moved",
+                       what, bursts - 1, {high, low}));
+    end
+    word_gate = words_sent;
+  endtask
+
+  task automatic check_bist_windows();
+    int duration;
+    longint start;
+
+    // From the pin in the second tip frame of burst 1
+    deadline_ns += 8.0 * BIST_CYCLES * period_ns;
+    chip_reset();
+    pen_begin(1'b1, GUARD_WINDOW, 1'b0);
+    wait (words_sent == PEN_PERIOD + 200);
+    bist_from_pin("BIST from the pin in a tip window", duration);
+    bist_guard_result(1, "BIST from the pin in a tip window");
+
+    // From the register in the ring window of burst 1, with bist_done high before
+    chip_reset();
+    bist_from_pin("BIST from the pin before traffic", duration);
+    pen_begin(1'b1, GUARD_WINDOW, 1'b0);
+    wait (words_sent == PEN_PERIOD + GUARD_TIP_END + 64 - SPI_WRITE_WORDS);
+    reg_write(REG_CTRL, CTRL_GO | CTRL_BIST_START);
+    start = spi_edge_cycle;
+    bist_wait(start, "BIST from the register in a ring window", duration);
+    check_bist_write_length(duration, "BIST from the register in a ring window");
+    check_bist_busy_length("BIST from the register in a ring window");
+    if (bist_fall_word < PEN_PERIOD + GUARD_TIP_END || bist_fall_word >= PEN_PERIOD + GUARD_RING_END)
+      fail($sformatf("BIST from the register started at word %0d, outside the ring window of burst 1",
+                     bist_fall_word));
+    bist_guard_result(1, "BIST from the register in a ring window");
+
+    // From the pin between bursts 1 and 2, after the report of burst 1
+    chip_reset();
+    pen_begin(1'b1, GUARD_WINDOW, 1'b0);
+    wait (words_sent == 2 * PEN_PERIOD - 200);
+    bist_from_pin("BIST from the pin between bursts", duration);
+    bist_guard_result(2, "BIST from the pin between bursts");
   endtask
 
   // FRAME ERROR CHECKS
--- /dev/null
+++ b/tb/sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
@@ -0,0 +1,197 @@
+`timescale 1ns / 1ps
+
+// Two-port 512x32 SRAM with BIST ports, corrupting accesses too close to a BIST_EN change.
+module RM_IHPSG13_2P_512x32_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [8:0]  A_ADDR,
+  input  logic [31:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [31:0] A_DOUT,
+  input  logic [31:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [8:0]  A_BIST_ADDR,
+  input  logic [31:0] A_BIST_DIN,
+  input  logic [31:0] A_BIST_BM,
+  input  logic        B_CLK,
+  input  logic        B_MEN,
+  input  logic        B_WEN,
+  input  logic        B_REN,
+  input  logic [8:0]  B_ADDR,
+  input  logic [31:0] B_DIN,
+  input  logic        B_DLY,
+  output logic [31:0] B_DOUT,
+  input  logic [31:0] B_BM,
+  input  logic        B_BIST_CLK,
+  input  logic        B_BIST_EN,
+  input  logic        B_BIST_MEN,
+  input  logic        B_BIST_WEN,
+  input  logic        B_BIST_REN,
+  input  logic [8:0]  B_BIST_ADDR,
+  input  logic [31:0] B_BIST_DIN,
+  input  logic [31:0] B_BIST_BM
+);
+
+  logic [31:0] memory [0:511];
+
+  function automatic string effect(input logic write, input logic read);
+    if (write) return "written word inverted";
+    if (read) return "read data inverted";
+    return "no operation";
+  endfunction
+
+  // BIST_EN GUARD
+  // No access may be enabled on a port on the edge before, the edge of, or the
+  // edge after a change of that port's BIST_EN. Such an access is performed
+  // with its data inverted, so that a test through this model fails as the
+  // macro can. The edge before is only known once BIST_EN has moved, so its
+  // write is inverted afterwards and its read data is shown inverted as soon
+  // as BIST_EN moves.
+
+  // PORT A
+  logic        a_clk;
+  logic        a_men;
+  logic        a_wen;
+  logic        a_ren;
+  logic [8:0]  a_addr;
+  logic [31:0] a_din;
+  logic [31:0] a_bm;
+  logic [31:0] a_word;
+
+  assign a_clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  assign a_men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  assign a_wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  assign a_ren  = A_BIST_EN ? A_BIST_REN : A_REN;
+  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  assign a_din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  assign a_bm   = A_BIST_EN ? A_BIST_BM : A_BM;
+  assign a_word = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
+
+  logic        a_en_last = 1'b0;         // BIST_EN on the last edge
+  logic        a_en_before = 1'b0;       // BIST_EN on the edge before
+  logic        a_enabled_last = 1'b0;    // MEN or BIST_MEN on the last edge
+  logic        a_corrupt_last = 1'b0;
+  logic        a_wrote_last = 1'b0;
+  logic        a_read_last = 1'b0;
+  logic [8:0]  a_addr_last;
+  logic [31:0] a_word_last;
+  realtime     a_time_last;
+  logic        a_change;
+  logic        a_guarded;
+  logic        a_late;
+  logic [31:0] a_dout;
+
+  assign a_change  = A_BIST_EN != a_en_last;
+  assign a_guarded = a_change | (a_en_last != a_en_before);
+  assign a_late    = a_change & a_enabled_last & ~a_corrupt_last;
+
+  always @(posedge a_clk) begin
+    if (a_late) begin
+      $display("SRAM GUARD %m: port A access at %0.3f ns on the edge before A_BIST_EN %s, %s", a_time_last,
+               A_BIST_EN ? "rises" : "falls",
+               effect(a_wrote_last, a_read_last));
+      if (a_wrote_last) memory[a_addr_last] <= ~a_word_last;
+      if (a_read_last) a_dout <= ~a_dout;
+    end
+
+    if (a_guarded && (A_MEN || A_BIST_MEN))
+      $display("SRAM GUARD %m: port A access at %0.3f ns within one edge of an A_BIST_EN change, %s", $realtime,
+               effect(a_men & a_wen, a_men & a_ren));
+
+    if (a_men && a_wen) begin
+      memory[a_addr] <= a_guarded ? ~a_word : a_word;
+      if (a_ren) a_dout <= a_guarded ? ~a_word : a_word;
+    end else if (a_men && a_ren) begin
+      a_dout <= a_guarded ? ~memory[a_addr] : memory[a_addr];
+    end
+
+    a_en_before    <= a_en_last;
+    a_en_last      <= A_BIST_EN;
+    a_enabled_last <= A_MEN | A_BIST_MEN;
+    a_corrupt_last <= a_guarded;
+    a_wrote_last   <= a_men & a_wen;
+    a_read_last    <= a_men & a_ren;
+    a_addr_last    <= a_addr;
+    a_word_last    <= a_word;
+    a_time_last    <= $realtime;
+  end
+
+  assign A_DOUT = a_dout ^ {32{a_late & a_read_last}};
+
+  // PORT B
+  logic        b_clk;
+  logic        b_men;
+  logic        b_wen;
+  logic        b_ren;
+  logic [8:0]  b_addr;
+  logic [31:0] b_din;
+  logic [31:0] b_bm;
+  logic [31:0] b_word;
+
+  assign b_clk  = B_BIST_EN ? B_BIST_CLK : B_CLK;
+  assign b_men  = B_BIST_EN ? B_BIST_MEN : B_MEN;
+  assign b_wen  = B_BIST_EN ? B_BIST_WEN : B_WEN;
+  assign b_ren  = B_BIST_EN ? B_BIST_REN : B_REN;
+  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
+  assign b_din  = B_BIST_EN ? B_BIST_DIN : B_DIN;
+  assign b_bm   = B_BIST_EN ? B_BIST_BM : B_BM;
+  assign b_word = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
+
+  logic        b_en_last = 1'b0;         // BIST_EN on the last edge
+  logic        b_en_before = 1'b0;       // BIST_EN on the edge before
+  logic        b_enabled_last = 1'b0;    // MEN or BIST_MEN on the last edge
+  logic        b_corrupt_last = 1'b0;
+  logic        b_wrote_last = 1'b0;
+  logic        b_read_last = 1'b0;
+  logic [8:0]  b_addr_last;
+  logic [31:0] b_word_last;
+  realtime     b_time_last;
+  logic        b_change;
+  logic        b_guarded;
+  logic        b_late;
+  logic [31:0] b_dout;
+
+  assign b_change  = B_BIST_EN != b_en_last;
+  assign b_guarded = b_change | (b_en_last != b_en_before);
+  assign b_late    = b_change & b_enabled_last & ~b_corrupt_last;
+
+  always @(posedge b_clk) begin
+    if (b_late) begin
+      $display("SRAM GUARD %m: port B access at %0.3f ns on the edge before B_BIST_EN %s, %s", b_time_last,
+               B_BIST_EN ? "rises" : "falls",
+               effect(b_wrote_last, b_read_last));
+      if (b_wrote_last) memory[b_addr_last] <= ~b_word_last;
+      if (b_read_last) b_dout <= ~b_dout;
+    end
+
+    if (b_guarded && (B_MEN || B_BIST_MEN))
+      $display("SRAM GUARD %m: port B access at %0.3f ns within one edge of a B_BIST_EN change, %s", $realtime,
+               effect(b_men & b_wen, b_men & b_ren));
+
+    if (b_men && b_wen) begin
+      memory[b_addr] <= b_guarded ? ~b_word : b_word;
+      if (b_ren) b_dout <= b_guarded ? ~b_word : b_word;
+    end else if (b_men && b_ren) begin
+      b_dout <= b_guarded ? ~memory[b_addr] : memory[b_addr];
+    end
+
+    b_en_before    <= b_en_last;
+    b_en_last      <= B_BIST_EN;
+    b_enabled_last <= B_MEN | B_BIST_MEN;
+    b_corrupt_last <= b_guarded;
+    b_wrote_last   <= b_men & b_wen;
+    b_read_last    <= b_men & b_ren;
+    b_addr_last    <= b_addr;
+    b_word_last    <= b_word;
+    b_time_last    <= $realtime;
+  end
+
+  assign B_DOUT = b_dout ^ {32{b_late & b_read_last}};
+
+endmodule
--- /dev/null
+++ b/tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
@@ -0,0 +1,108 @@
+`timescale 1ns / 1ps
+
+// Single-port 512x64 SRAM with a BIST port, corrupting accesses too close to a BIST_EN change.
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [8:0]  A_ADDR,
+  input  logic [63:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [63:0] A_DOUT,
+  input  logic [63:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [8:0]  A_BIST_ADDR,
+  input  logic [63:0] A_BIST_DIN,
+  input  logic [63:0] A_BIST_BM
+);
+
+  logic [63:0] memory [0:511];
+
+  function automatic string effect(input logic write, input logic read);
+    if (write) return "written word inverted";
+    if (read) return "read data inverted";
+    return "no operation";
+  endfunction
+
+  // PIN SELECT
+  logic        clk;
+  logic        men;
+  logic        wen;
+  logic        ren;
+  logic [8:0]  addr;
+  logic [63:0] din;
+  logic [63:0] bm;
+  logic [63:0] word;
+
+  assign clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
+  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  assign bm   = A_BIST_EN ? A_BIST_BM : A_BM;
+  assign word = (memory[addr] & ~bm) | (din & bm);
+
+  // BIST_EN GUARD
+  // No access may be enabled on the edge before, the edge of, or the edge after
+  // a change of BIST_EN. Such an access is performed with its data inverted, so
+  // that a test through this model fails as the macro can. The edge before is
+  // only known once BIST_EN has moved, so its write is inverted afterwards and
+  // its read data is shown inverted as soon as BIST_EN moves.
+  logic        en_last = 1'b0;         // BIST_EN on the last edge
+  logic        en_before = 1'b0;       // BIST_EN on the edge before
+  logic        enabled_last = 1'b0;    // MEN or BIST_MEN on the last edge
+  logic        corrupt_last = 1'b0;
+  logic        wrote_last = 1'b0;
+  logic        read_last = 1'b0;
+  logic [8:0]  addr_last;
+  logic [63:0] word_last;
+  realtime     time_last;
+  logic        change;
+  logic        guarded;
+  logic        late;
+  logic [63:0] dout;
+
+  assign change  = A_BIST_EN != en_last;
+  assign guarded = change | (en_last != en_before);
+  assign late    = change & enabled_last & ~corrupt_last;
+
+  always @(posedge clk) begin
+    if (late) begin
+      $display("SRAM GUARD %m: access at %0.3f ns on the edge before BIST_EN %s, %s", time_last,
+               A_BIST_EN ? "rises" : "falls",
+               effect(wrote_last, read_last));
+      if (wrote_last) memory[addr_last] <= ~word_last;
+      if (read_last) dout <= ~dout;
+    end
+
+    if (guarded && (A_MEN || A_BIST_MEN))
+      $display("SRAM GUARD %m: access at %0.3f ns within one edge of a BIST_EN change, %s", $realtime,
+               effect(men & wen, men & ren));
+
+    if (men && wen) begin
+      memory[addr] <= guarded ? ~word : word;
+      if (ren) dout <= guarded ? ~word : word;
+    end else if (men && ren) begin
+      dout <= guarded ? ~memory[addr] : memory[addr];
+    end
+
+    en_before    <= en_last;
+    en_last      <= A_BIST_EN;
+    enabled_last <= A_MEN | A_BIST_MEN;
+    corrupt_last <= guarded;
+    wrote_last   <= men & wen;
+    read_last    <= men & ren;
+    addr_last    <= addr;
+    word_last    <= word;
+    time_last    <= $realtime;
+  end
+
+  assign A_DOUT = dout ^ {64{late & read_last}};
+
+endmodule
--- /dev/null
+++ b/tb/sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv
@@ -0,0 +1,108 @@
+`timescale 1ns / 1ps
+
+// Single-port 256x16 SRAM with a BIST port, corrupting accesses too close to a BIST_EN change.
+module RM_IHPSG13_1P_256x16_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [15:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [15:0] A_DOUT,
+  input  logic [15:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [15:0] A_BIST_DIN,
+  input  logic [15:0] A_BIST_BM
+);
+
+  logic [15:0] memory [0:255];
+
+  function automatic string effect(input logic write, input logic read);
+    if (write) return "written word inverted";
+    if (read) return "read data inverted";
+    return "no operation";
+  endfunction
+
+  // PIN SELECT
+  logic        clk;
+  logic        men;
+  logic        wen;
+  logic        ren;
+  logic [7:0]  addr;
+  logic [15:0] din;
+  logic [15:0] bm;
+  logic [15:0] word;
+
+  assign clk  = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
+  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  assign bm   = A_BIST_EN ? A_BIST_BM : A_BM;
+  assign word = (memory[addr] & ~bm) | (din & bm);
+
+  // BIST_EN GUARD
+  // No access may be enabled on the edge before, the edge of, or the edge after
+  // a change of BIST_EN. Such an access is performed with its data inverted, so
+  // that a test through this model fails as the macro can. The edge before is
+  // only known once BIST_EN has moved, so its write is inverted afterwards and
+  // its read data is shown inverted as soon as BIST_EN moves.
+  logic        en_last = 1'b0;         // BIST_EN on the last edge
+  logic        en_before = 1'b0;       // BIST_EN on the edge before
+  logic        enabled_last = 1'b0;    // MEN or BIST_MEN on the last edge
+  logic        corrupt_last = 1'b0;
+  logic        wrote_last = 1'b0;
+  logic        read_last = 1'b0;
+  logic [7:0]  addr_last;
+  logic [15:0] word_last;
+  realtime     time_last;
+  logic        change;
+  logic        guarded;
+  logic        late;
+  logic [15:0] dout;
+
+  assign change  = A_BIST_EN != en_last;
+  assign guarded = change | (en_last != en_before);
+  assign late    = change & enabled_last & ~corrupt_last;
+
+  always @(posedge clk) begin
+    if (late) begin
+      $display("SRAM GUARD %m: access at %0.3f ns on the edge before BIST_EN %s, %s", time_last,
+               A_BIST_EN ? "rises" : "falls",
+               effect(wrote_last, read_last));
+      if (wrote_last) memory[addr_last] <= ~word_last;
+      if (read_last) dout <= ~dout;
+    end
+
+    if (guarded && (A_MEN || A_BIST_MEN))
+      $display("SRAM GUARD %m: access at %0.3f ns within one edge of a BIST_EN change, %s", $realtime,
+               effect(men & wen, men & ren));
+
+    if (men && wen) begin
+      memory[addr] <= guarded ? ~word : word;
+      if (ren) dout <= guarded ? ~word : word;
+    end else if (men && ren) begin
+      dout <= guarded ? ~memory[addr] : memory[addr];
+    end
+
+    en_before    <= en_last;
+    en_last      <= A_BIST_EN;
+    enabled_last <= A_MEN | A_BIST_MEN;
+    corrupt_last <= guarded;
+    wrote_last   <= men & wen;
+    read_last    <= men & ren;
+    addr_last    <= addr;
+    word_last    <= word;
+    time_last    <= $realtime;
+  end
+
+  assign A_DOUT = dout ^ {16{late & read_last}};
+
+endmodule
