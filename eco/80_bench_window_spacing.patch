--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -2008,6 +2008,224 @@ module srx_tb;
     pause_at(clamp_ring_end(CLAMP_BURSTS + 1) + 8);
     clamp_expect(CLAMP_BURSTS + 1, INTEGRATOR_MAX, "integrator stays at its clamp");
     word_gate = words_sent;
+
+    check_window_spacing();
+  endtask
+
+  // WINDOW SPACING
+  // Tracking at the least period and just above it, where a step earlier is held to the
+  // period's excess over the least period. The stream runs unbroken through each case,
+  // because a pause would give the detector time that its schedule does not have. A burst
+  // leaves time for two register reads at most, so some registers are read after every
+  // burst and the others after the last one.
+  typedef enum logic [1:0] {READ_LOOP, READ_REPORT, READ_REPORT_TIP} spacing_read_t;
+
+  int spacing_burst = 0;
+  int spacing_integrator = 0;
+  int spacing_tip_start = 0;
+  bit spacing_has_winner = 1'b0;
+
+  function automatic int least_period(input logic [31:0] window);
+    return 128 * (window[3:0] + window[7:4]) + window[31:16] + 256;
+  endfunction
+
+  // Loop decision of a burst won by hypothesis 0
+  function automatic void spacing_decision(input int error, input logic [15:0] gain, input int period,
+                                           input logic [31:0] window);
+    int limit;
+    int correction;
+    if (!spacing_has_winner) begin
+      spacing_has_winner = 1'b1;
+      return;
+    end
+    limit = period - least_period(window);
+    limit = (limit < 0) ? 0 : (limit > 127) ? 127 : limit;
+    spacing_integrator += error * int'(gain[15:8]);
+    if (spacing_integrator > int'(INTEGRATOR_MAX)) spacing_integrator = int'(INTEGRATOR_MAX);
+    if (spacing_integrator < -int'(INTEGRATOR_MAX) - 1) spacing_integrator = -int'(INTEGRATOR_MAX) - 1;
+    correction = (error * int'(gain[7:0]) + spacing_integrator) >>> 8;
+    correction = (correction < -127) ? -127 : (correction > limit) ? limit : correction;
+    spacing_tip_start = ((spacing_tip_start - correction) % period + period) % period;
+  endfunction
+
+  // First word from `from` on at which the burst timer, restarted at word `restart`, meets TIP_START
+  function automatic int unsigned spacing_open(input int unsigned from, input int unsigned restart,
+                                               input int period);
+    int timer;
+    int wait_words;
+    timer = int'(from - restart) % period;
+    wait_words = ((spacing_tip_start - timer) % period + period) % period;
+    return from + wait_words;
+  endfunction
+
+  // Runs the bursts that follow a restart of the burst timer and halts the stream where
+  // the next window would open. Every burst after the first winner has the given error.
+  task automatic spacing_run(input spacing_read_t read, input int bursts, input int unsigned restart,
+                             input int period, input logic [31:0] window, input logic [15:0] gain,
+                             input int error);
+    int unsigned length;
+    int unsigned open[$];
+    logic [31:0] loop_state[$];
+    int tip_start[$];
+    logic [63:0] report[$];
+    longint first_sent;
+    string what;
+
+    // Expected windows, loop state and reports
+    length = least_period(window) - 256;
+    open.push_back(spacing_open(restart, restart, period));
+    for (int i = 0; i < bursts; i++) begin
+      int burst_error;
+      logic [63:0] want;
+      burst_error = spacing_has_winner ? error : 0;
+      spacing_decision(burst_error, gain, period, window);
+      loop_state.push_back({24'(spacing_integrator), 8'(burst_error)});
+      tip_start.push_back(spacing_tip_start);
+      // A pen in the first tip frame alone leaves the ring window empty, so both ring positions are 0.
+      want = pen_report(0, spacing_burst + i, 0);
+      if (pen_early_only) want[23:0] = '0;
+      report.push_back(want);
+      open.push_back(spacing_open(open[i] + length, restart, period));
+    end
+
+    collected.delete();
+    word_gate = open[bursts];
+    if (read != READ_LOOP) begin
+      mark_index = open[0] + length - 1;
+      mark_armed = 1'b1;
+    end
+
+    for (int i = 0; i < bursts; i++) begin
+      int unsigned ring_end;
+      longint ring_cycle;
+      longint select_cycle;
+      logic [31:0] low;
+      ring_end = open[i] + length - 1;
+      what = $sformatf("burst %0d at BURST_PERIOD %0d, WINDOW 0x%02h", spacing_burst + i, period, window);
+
+      // The loop registers are final 640 cycles after the last ring word. With two tip frames
+      // at the least period the next tip window ends 1024 cycles after that word and its
+      // winner select follows 384 cycles later at the earliest, so LOOP_STATE is read before
+      // the first and TIP_START before the second. Words go out every second cycle, and the
+      // last ring word of a burst leaves while the reads of the burst before still run.
+      if (read == READ_LOOP) begin
+        if (i == 0) begin
+          wait (words_sent > ring_end);
+          first_sent = cycle;
+        end
+        ring_cycle = first_sent + 2 * (open[i] - open[0]);
+        if (cycle > ring_cycle + LATENCY_LIMIT - SPI_READ_EDGE8_CYCLES)
+          fatal($sformatf("%s: the loop reads fell behind the stream", what));
+        while (cycle < ring_cycle + LATENCY_LIMIT - SPI_READ_EDGE8_CYCLES) @(posedge osc_clk);
+        reg_expect(REG_LOOP_STATE, loop_state[i], '1, {what, ": LOOP_STATE"});
+        reg_expect(REG_TIP_START, tip_start[i], '1, {what, ": TIP_START after the loop decision"});
+        continue;
+      end
+
+      // The latency monitor times the report from the last ring word. The next mark is set
+      // before the pop, because the next burst can end before the pop does.
+      wait (!mark_armed && !mark_pending && !mark_busy);
+      ring_cycle = mark_cycle;
+      if (i + 1 < bursts) begin
+        if (words_sent > open[i + 1] + length - 1)
+          fatal($sformatf("%s: the report came after the next burst had ended", what));
+        mark_index = open[i + 1] + length - 1;
+        mark_armed = 1'b1;
+      end
+      reg_read(REG_REPORT_LO, low);
+      check(low === report[i][31:0], $sformatf("%s: REPORT_LO reads 0x%08h, expected 0x%08h", what, low,
+                                              report[i][31:0]));
+      expect_irq(1'b1, {what, ": no second report waiting"});
+
+      // A report later than the limit, failed already, can leave no time to read TIP_START
+      // before the next winner select.
+      if (read == READ_REPORT_TIP) begin
+        select_cycle = ring_cycle + 2 * (open[i + 1] + 128 * window[3:0] - 1 - ring_end) + 384;
+        if (cycle + SPI_READ_EDGE8_CYCLES + WRITE_EFFECT_CYCLES <= select_cycle)
+          reg_expect(REG_TIP_START, tip_start[i], '1, {what, ": TIP_START after the loop decision"});
+      end
+    end
+
+    spacing_burst += bursts;
+
+    // Reports left waiting by the loop reads
+    reader_on = (read == READ_LOOP);
+    pause_at(open[bursts]);
+    reader_on = 1'b0;
+    what = $sformatf("BURST_PERIOD %0d, WINDOW 0x%02h", period, window);
+    if (read == READ_LOOP) begin
+      foreach (report[i]) expect_report(i, report[i], '1, what);
+      expect_report_count(bursts, what);
+    end else begin
+      reg_expect(REG_LOOP_STATE, loop_state[bursts - 1], '1, {what, ": LOOP_STATE after the last burst"});
+      if (read == READ_REPORT)
+        reg_expect(REG_TIP_START, tip_start[bursts - 1], '1, {what, ": TIP_START after the last burst"});
+    end
+  endtask
+
+  // Search on hypothesis 0 alone, so that every burst with the pen has a winner
+  task automatic spacing_begin(input int period);
+    chip_reset();
+    spacing_burst = 0;
+    spacing_integrator = 0;
+    spacing_tip_start = 0;
+    spacing_has_winner = 1'b0;
+    reg_write(REG_HYP_ENABLE, 32'h1);
+    reg_write(REG_SCORE_MIN, 32'd1);
+    reg_write(REG_LOOP_GAIN, 32'h0000_FF00);
+    pen_begin(1'b1, 32'h0000_0012, 1'b0, period);
+    pen_early_only = 1'b1;
+  endtask
+
+  task automatic check_window_spacing();
+    int period;
+    deadline_ns += 100000.0 * period_ns;
+    latency_max = -1;
+
+    // Two tip frames at the least period. The pen sends in the first tip frame of every
+    // window, so each tracking burst has an error of 127 and asks for a step earlier,
+    // which the limit of 0 refuses.
+    period = least_period(32'h0000_0012);
+    spacing_begin(period);
+    spacing_run(READ_LOOP, 4, 0, period, 32'h0000_0012, 16'hFF00, 127);
+
+    // One tip frame at its least period, with the integrator left by the bursts above
+    // asking for a step earlier in every burst
+    period = least_period(32'h0000_0011);
+    reg_write(REG_CTRL, CTRL_AFE_RUN);
+    reg_write(REG_LOOP_GAIN, 32'h0);
+    reg_write(REG_WINDOW, 32'h0000_0011);
+    reg_write(REG_BURST_PERIOD, period);
+    reg_write(REG_TIP_START, 32'h0);
+    reg_write(REG_CTRL, CTRL_GO);
+    spacing_tip_start = 0;
+    pen_early_only = 1'b0;
+    spacing_run(READ_REPORT, 5, words_sent, period, 32'h0000_0011, 16'h0000, 0);
+    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS after the least periods");
+
+    // Fifty samples above the least period each step earlier is held to 50. The pen's
+    // bursts come 50 words earlier each from the third on, as the windows do, so these
+    // come one least period apart as in the first case, whose reports are not timed.
+    period = least_period(32'h0000_0012) + 50;
+    spacing_begin(period);
+    pen_step = 50;
+    spacing_run(READ_REPORT_TIP, 4, 0, period, 32'h0000_0012, 16'hFF00, 127);
+    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS after a period above the least");
+
+    // 4,146 samples above the least period the limit is the full 127 again. A limit taken
+    // from the low bits of the excess alone would give 50.
+    period = least_period(32'h0000_0011) + 4146;
+    reg_write(REG_CTRL, CTRL_AFE_RUN);
+    reg_write(REG_LOOP_GAIN, 32'h0);
+    reg_write(REG_WINDOW, 32'h0000_0011);
+    reg_write(REG_BURST_PERIOD, period);
+    reg_write(REG_TIP_START, 32'h0);
+    reg_write(REG_CTRL, CTRL_GO);
+    spacing_tip_start = 0;
+    pen_early_only = 1'b0;
+    pen_step = 0;
+    spacing_run(READ_REPORT, 1, words_sent, period, 32'h0000_0011, 16'h0000, 0);
+    $display("NOTE window spacing: reports at most %0d cycles after the last ring word", latency_max);
   endtask
 
   // MAIN SEQUENCE
