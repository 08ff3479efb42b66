--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -1692,6 +1692,7 @@ module srx_tb;
     end
 
     check_bist_windows();
+    check_bist_passes();
   endtask
 
   // BIST AROUND THE WINDOWS
@@ -1753,6 +1754,133 @@ module srx_tb;
     bist_guard_result(2, "BIST from the pin between bursts");
   endtask
 
+  // BIST ACROSS THE DETECTOR PASSES
+  // With the pen in every frame and LOOP_GAIN at 0, every burst wins and keeps TIP_START, so
+  // reports come exactly two cycles per sample of the period apart. A BIST that cuts burst N
+  // also overlaps bursts N + 1 and N + 2, and burst N + 3 opens after NOISE_VALID rises, so its
+  // report is the first one after the run. Offsets count from the fall of irq_n for the report
+  // of burst N, or from where it would have fallen.
+  localparam int CUT_PERIOD = 1412;
+  localparam int CUT_REPORT_CYCLES = 2 * CUT_PERIOD;
+  localparam int CUT_STEP = 64;        // acquisition step of a one-frame tip window
+  localparam int CUT_SELECT = -311;    // winner select, as an offset
+  localparam int SPI_BIST_CYCLES = 2 * SPI_WRITE_WORDS + 6;  // from the fall of spi_cs_n to BIST_BUSY, within 4
+
+  bit report_timing = 1'b0;
+  longint report_falls[$];
+  always @(negedge irq_n) if (report_timing) report_falls.push_back(cycle);
+
+  int cut_burst = -1;      // burst of the last report taken
+  longint cut_report = 0;  // its fall of irq_n
+  int cut_tip_start = 0;
+  logic [63:0] cut_reports[$];
+  int cut_checked = 0;
+
+  task automatic cut_report_take(input int bursts, input string what);
+    for (int i = 0; i < bursts * CUT_REPORT_CYCLES + LATENCY_TIMEOUT && report_falls.size() == 0; i++)
+      @(posedge osc_clk);
+    if (report_falls.size() == 0) fatal($sformatf("%s: no report from burst %0d", what, cut_burst + bursts));
+    cut_report = report_falls.pop_front();
+    cut_burst += bursts;
+    cut_reports.push_back(pen_report(0, cut_burst, 0));
+  endtask
+
+  function automatic void cut_reports_check(input string what);
+    for (; cut_checked < cut_reports.size() && cut_checked < collected.size(); cut_checked++)
+      expect_report(cut_checked, cut_reports[cut_checked], '1, what);
+  endfunction
+
+  // BIST_BUSY rises offset cycles from the report of the burst, give or take the few cycles of
+  // a register write. With a negative offset the report is not written, and PROFILE_BURST keeps
+  // the burst before.
+  task automatic cut_bist(input int burst, input int offset, input bit from_register = 1'b0);
+    string what;
+    bit written;
+    longint report;
+    longint target;
+    longint busy;
+    int duration;
+    int steps;
+
+    written = offset >= 0;
+    what = $sformatf("BIST %0d cycles from the report of burst %0d", offset, burst);
+    while (cut_burst < burst - 1 || (written && !from_register && cut_burst < burst)) cut_report_take(1, what);
+    report = cut_report + (burst - cut_burst) * CUT_REPORT_CYCLES;
+    target = report + offset;
+
+    // Start
+    if (from_register) begin
+      while (cycle + SPI_BIST_CYCLES < target) @(negedge osc_clk);
+      reg_write(REG_CTRL, CTRL_GO | CTRL_BIST_START);
+      bist_wait(spi_edge_cycle, what, duration);
+      check_bist_write_length(duration, what);
+      check_bist_busy_length(what);
+    end else begin
+      while (cycle + 4 < target) @(negedge osc_clk);
+      bist_from_pin(what, duration);
+    end
+    busy = bist_done_cycle - BIST_BUSY_CYCLES;
+    $display("NOTE %s: BIST_BUSY rose %0d cycles after the report", what, busy - report);
+
+    // Cut burst
+    if (written && cut_burst < burst) cut_report_take(1, what);
+    if (written && cut_report >= busy) fail($sformatf("%s: the report came after BIST started", what));
+    if (!written && report_falls.size() != 0) fail($sformatf("%s: a report was written during BIST", what));
+
+    // Result
+    reg_expect(REG_BIST_RESULT, 32'h0, '1, {what, ": BIST_RESULT"});
+    reg_expect(REG_STATUS, ST_BIST_DONE | (32'(9'(written ? burst : burst - 1)) << 16), ST_BIST | ST_PROFILE | ST_LOOP,
+               {what, ": STATUS"});
+    noise_valid_wait(what);
+
+    // The cut burst takes the acquisition step as well when BIST starts before its winner select.
+    steps = (offset < CUT_SELECT) ? 3 : 2;
+    cut_tip_start = (cut_tip_start + steps * CUT_STEP) % CUT_PERIOD;
+    reg_expect(REG_TIP_START, cut_tip_start, '1, {what, ": TIP_START after the acquisition steps"});
+    cut_reports_check(what);
+
+    // First burst after BIST
+    cut_report_take(burst + 3 - cut_burst, what);
+  endtask
+
+  task automatic check_bist_passes();
+    deadline_ns += 2.0 * 32 * CUT_REPORT_CYCLES * period_ns;
+    chip_reset();
+    reg_write(REG_LOOP_GAIN, 32'h0);
+    report_falls.delete();
+    report_timing = 1'b1;
+    cut_burst = -1;
+    cut_tip_start = 0;
+    cut_reports.delete();
+    cut_checked = 0;
+    pen_begin(1'b1, 32'h0000_0011, 1'b1, CUT_PERIOD);
+
+    // Noise update of pair 0
+    cut_bist(0, 8);
+    cut_bist(3, 80);
+    cut_bist(6, 160);
+
+    // Tip pass, before the winner select
+    cut_bist(10, -360);
+
+    // Noise update of pair 1
+    cut_bist(13, 40);
+    cut_bist(16, 120);
+    cut_bist(19, 240);
+
+    // Re-read, after the winner select
+    cut_bist(23, -260, 1'b1);
+
+    // Tip pass, with the ring window still open
+    cut_bist(27, -480);
+
+    word_gate = words_sent;
+    reader_drain();
+    cut_reports_check("reports around BIST in the detector passes");
+    expect_report_count(cut_reports.size(), "bursts around BIST in the detector passes");
+    report_timing = 1'b0;
+  endtask
+
   // FRAME ERROR CHECKS
   task automatic check_frame_errors();
     logic [31:0] value;
