diff --git a/tb/srx_tb.sv b/tb/srx_tb.sv
index 9ba800a..a671519 100644
--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -549,8 +549,10 @@ module srx_tb;
 
   bit pen_on = 1'b1;
   bit pen_split = 1'b0;
+  int pen_split_end = 256;
   bit pen_early_only = 1'b0;
   int pen_period = PEN_PERIOD;
+  int unsigned pen_origin = 0;
   int pen_step = 0;
   int pen_row = 10;
   int pen_col = 68;
@@ -565,15 +567,17 @@ module srx_tb;
   int unsigned mark_index = 0;
   longint mark_cycle = 0;
 
-  // Word of the pen burst in progress. Bursts come every pen_period words, and from
-  // the third on pen_step words earlier each.
+  // Word of the pen burst in progress. Bursts come every pen_period words from word
+  // pen_origin on, and from the third on pen_step words earlier each.
   function automatic int pen_phase(input int unsigned index);
-    if (pen_step == 0 || index < pen_period) return index % pen_period;
+    int unsigned shifted;
+    shifted = index + pen_period - pen_origin % pen_period;
+    if (pen_step == 0 || index < pen_period) return shifted % pen_period;
     return (index - pen_period) % (pen_period - pen_step);
   endfunction
 
   // A glitch word restarts the electrode count, so the chip sees an early marker there.
-  // With pen_split the second frame of a two-frame tip window carries pen_level_late,
+  // With pen_split the burst's words from 128 up to pen_split_end carry pen_level_late,
   // and with pen_early_only the pen is there in the first frame of each burst alone.
   function automatic logic [15:0] pen_word(input int unsigned index);
     int level;
@@ -581,7 +585,7 @@ module srx_tb;
     logic [11:0] sample;
     if (longint'(index) == pen_glitch_word) pen_electrode = 0;
     phase = pen_phase(index);
-    level = (pen_split && phase >= 128 && phase < 256) ? pen_level_late : pen_level;
+    level = (pen_split && phase >= 128 && phase < pen_split_end) ? pen_level_late : pen_level;
     if (pen_early_only && phase >= 128) level = 0;
     sample = (pen_on && (pen_electrode == pen_row || pen_electrode == pen_col)) ? level[11:0] : 12'h000;
     pen_word = {1'b1, pen_electrode == 0, 2'b00, sample};
@@ -1055,8 +1059,10 @@ module srx_tb;
     if (window != 32'h0000_0011) reg_write(REG_WINDOW, window);
     pen_on = present;
     pen_split = 1'b0;
+    pen_split_end = 256;
     pen_early_only = 1'b0;
     pen_period = period;
+    pen_origin = 0;
     pen_step = 0;
     pen_row = 10;
     pen_col = 68;
@@ -2138,6 +2144,7 @@ module srx_tb;
     word_gate = words_sent;
 
     check_window_spacing();
+    check_window_restarts();
   endtask
 
   // WINDOW SPACING
@@ -2356,6 +2363,317 @@ module srx_tb;
     $display("NOTE window spacing: reports at most %0d cycles after the last ring word", latency_max);
   endtask
 
+  // WINDOWS AFTER A RESTART
+  // A receiver reset or a RUN restart can bring the burst timer to TIP_START within 256
+  // samples of the last ring sample of the burst before, while the detector still works on
+  // that burst. No window opens there, and the next one opens a period later. Each case
+  // comes on a freshly reset chip with the pen's bursts a period apart.
+  localparam int RESTART_PERIOD = 1024;
+  localparam int RESTART_REST = 256;
+  localparam int RESTART_LATE_LEVEL = PEN_LEVEL / 2;
+  localparam int HOLD_WORDS = 25;   // words of the hold before the last SCLK edge of a write
+  localparam int HOLD_MARGIN = 24;  // least cycles from the last word before the hold to that edge
+
+  // Cycle of the last word sent
+  longint word_cycle = 0;
+  always @(words_sent) word_cycle = cycle;
+
+  // Loop error of a tip window whose early and late frames carry these levels on the tracked electrode
+  function automatic int tip_error(input int early, input int late);
+    int size;
+    if (early + late == 0) return 0;
+    size = 128 * ((early > late) ? early - late : late - early) / (early + late);
+    if (size > 127) size = 127;
+    return (early < late) ? -size : size;
+  endfunction
+
+  // First marker, and so the first sample, that the receiver takes after AFE_RESET clears
+  // ahead of the given word
+  function automatic int unsigned restart_marker(input int unsigned word);
+    return 128 * ((word + 127) / 128);
+  endfunction
+
+  function automatic void restart_begin(input int tip_start);
+    spacing_integrator = 0;
+    spacing_tip_start = tip_start;
+    spacing_has_winner = 1'b0;
+  endfunction
+
+  task automatic restart_expect_open(input int unsigned open, input int burst, input string what);
+    pause_at(open - 8);
+    reg_expect(REG_BURST_COUNT, burst - 1, '1,
+               {what, ": no window opens where the restarted timer first meets TIP_START"});
+    resume();
+    pause_at(open + 8);
+    reg_expect(REG_BURST_COUNT, burst, '1, {what, ": the next window opens a period later"});
+    resume();
+  endtask
+
+  // The stream is held at the given word from shortly before the last SCLK edge of the
+  // write to the end of the transfer, so the write takes effect between that word and the
+  // one before. A longer hold would let the detector finish the burst in hand.
+  task automatic write_at_word(input logic [6:0] addr, input logic [31:0] data, input int unsigned word,
+                               input string what);
+    if (reader_on || reader_busy || words_sent > word + HOLD_WORDS - SPI_WRITE_WORDS)
+      fatal($sformatf("%s: the write cannot start in time to land before word %0d", what, word));
+    word_gate = word;
+    wait (words_sent == word + HOLD_WORDS - SPI_WRITE_WORDS);
+    reg_write(addr, data);
+    if (words_sent != word || spi_edge_cycle - word_cycle < HOLD_MARGIN)
+      fatal($sformatf("%s: the write did not land between words %0d and %0d", what, word - 1, word));
+    resume();
+  endtask
+
+  // AFE_RESET in the ring window of burst 0, cleared so that the restarted timer meets
+  // TIP_START 24 samples after the last ring sample. The pen's column moves to 100 during
+  // the reset. Had the invalid burst 0 updated the noise of pair 0 wherever the pen was not,
+  // the thresholds of hypotheses 0 and 1 would be higher at column 100, and hypothesis 2
+  // would win burst 1.
+  task automatic restart_in_ring();
+    localparam logic [31:0] WINDOW = 32'h0000_0012;
+    int tip_start;
+    int length;
+    int unsigned ring_first;
+    int unsigned cleared;
+    int unsigned marker;
+    int unsigned ring_last;
+    int unsigned open;
+    int error;
+    string what;
+    what = "AFE_RESET in the ring window of burst 0";
+    tip_start = 51;
+    length = least_period(WINDOW) - RESTART_REST;
+
+    chip_reset();
+    restart_begin(tip_start);
+    reg_write(REG_TIP_START, tip_start);
+    pen_begin(1'b1, WINDOW, 1'b1, RESTART_PERIOD);
+
+    // Reset after 100 ring samples
+    ring_first = tip_start + 256;
+    pause_at(ring_first + 100);
+    reg_write(REG_CTRL, CTRL_GO | CTRL_AFE_RESET);
+    pen_col = 100;
+    resume();
+    cleared = ring_first + 150;
+    pause_at(cleared);
+    reg_write(REG_CTRL, CTRL_GO);
+
+    // Remaining 28 ring samples from the marker on
+    marker = restart_marker(cleared);
+    ring_last = marker + 27;
+    open = marker + tip_start;
+    if (open <= ring_last || open > ring_last + RESTART_REST)
+      fatal($sformatf("%s: TIP_START is met at word %0d, outside the rest after word %0d", what, open, ring_last));
+    open += RESTART_PERIOD;
+    pen_origin = open;
+    pen_split = 1'b1;
+    pen_level_late = RESTART_LATE_LEVEL;
+    mark_index = ring_last;
+    mark_armed = 1'b1;
+    resume();
+    restart_expect_open(open, 1, what);
+
+    // Burst 1 tracks row 10, the tip peak of burst 0
+    pause_at(open + length + 8);
+    error = tip_error(PEN_LEVEL, RESTART_LATE_LEVEL);
+    spacing_decision(0, reset_value(REG_LOOP_GAIN), RESTART_PERIOD, WINDOW);
+    spacing_decision(error, reset_value(REG_LOOP_GAIN), RESTART_PERIOD, WINDOW);
+    reg_expect(REG_LOOP_STATE, {24'(spacing_integrator), 8'(error)}, '1, {what, ": LOOP_STATE after burst 1"});
+    reg_expect(REG_TIP_START, spacing_tip_start, '1, {what, ": TIP_START after burst 1"});
+
+    // The ring positions of the cut burst are left unchecked.
+    expect_report(0, 64'h8000_0000_0000_0000 | pen_report(0, 0, 0), MASK_IDENTITY | 64'h0000_FFFF_FF00_0000,
+                  {what, ": burst 0 is flagged invalid"});
+    expect_report(1, pen_report(0, 1, 0, 10, 100), '1, {what, ": burst 1 after an invalid burst"});
+    expect_report_count(2, what);
+    word_gate = words_sent;
+  endtask
+
+  // RUN cleared in the tip window of burst 2 and set again 4 samples after its last ring
+  // sample. The pen moves from row 10 to row 20 between bursts 1 and 2, so the loop error
+  // of burst 3 is formed on row 20 for its whole tip window. TIP_START 30 puts row 10 late
+  // in the first tip frame of a window opened at the early match, and row 20 late in its
+  // second, after the peak of burst 2 is known.
+  task automatic restart_after_run();
+    localparam logic [31:0] WINDOW = 32'h0000_0012;
+    localparam logic [15:0] GAIN = 16'h1040;
+    int tip_start;
+    int length;
+    int unsigned ring_last;
+    int unsigned restart;
+    int unsigned open;
+    int error;
+    string what;
+    what = "RUN set again after the ring window of burst 2";
+    tip_start = 30;
+    length = least_period(WINDOW) - RESTART_REST;
+
+    chip_reset();
+    restart_begin(tip_start);
+    reg_write(REG_HYP_ENABLE, 32'h1);
+    reg_write(REG_SCORE_MIN, 32'd1);
+    reg_write(REG_LOOP_GAIN, GAIN);
+    reg_write(REG_TIP_START, tip_start);
+    pen_begin(1'b1, WINDOW, 1'b1, RESTART_PERIOD);
+    pause_at(RESTART_PERIOD + tip_start + 600);
+    pen_row = 20;
+    pen_col = 100;
+    resume();
+
+    // RUN low in the tip window, high again after the ring window
+    pause_at(2 * RESTART_PERIOD + tip_start + 128);
+    reg_write(REG_CTRL, CTRL_AFE_RUN);
+    reader_on = 1'b0;
+    ring_last = 2 * RESTART_PERIOD + tip_start + length - 1;
+    restart = ring_last + 4;
+    open = restart + tip_start + RESTART_PERIOD;
+    pen_origin = open;
+    pen_split = 1'b1;
+    pen_level_late = RESTART_LATE_LEVEL;
+    mark_index = ring_last;
+    mark_armed = 1'b1;
+    write_at_word(REG_CTRL, CTRL_GO, restart, what);
+    reader_on = 1'b1;
+    restart_expect_open(open, 3, what);
+
+    // Burst 2 tracks row 10, where the pen no longer is
+    pause_at(open + length + 8);
+    error = tip_error(PEN_LEVEL, RESTART_LATE_LEVEL);
+    spacing_decision(0, GAIN, RESTART_PERIOD, WINDOW);
+    spacing_decision(tip_error(PEN_LEVEL, PEN_LEVEL), GAIN, RESTART_PERIOD, WINDOW);
+    spacing_decision(tip_error(0, 0), GAIN, RESTART_PERIOD, WINDOW);
+    spacing_decision(error, GAIN, RESTART_PERIOD, WINDOW);
+    reg_expect(REG_LOOP_STATE, {24'(spacing_integrator), 8'(error)}, '1, {what, ": LOOP_STATE after burst 3"});
+    reg_expect(REG_TIP_START, spacing_tip_start, '1, {what, ": TIP_START after burst 3"});
+    for (int i = 0; i < 2; i++) expect_report(i, pen_report(0, i, 0), '1, what);
+    for (int i = 2; i < 4; i++) expect_report(i, pen_report(0, i, 0, 20, 100), '1, what);
+    expect_report_count(4, what);
+    word_gate = words_sent;
+  endtask
+
+  // AFE_RESET after the first of three tip frames of burst 1, cleared so that the restarted
+  // timer meets TIP_START 11 samples after the last ring sample, before the winner select
+  // of burst 1. The pen moves from row 10 to row 20 between bursts 0 and 1. With the reset at
+  // a frame boundary every electrode has as many tip samples as any other, so row 20 is
+  // still the tip peak of burst 1.
+  task automatic restart_in_tip();
+    localparam logic [31:0] WINDOW = 32'h0000_0013;
+    localparam logic [15:0] GAIN = 16'h2B25;
+    int tip_start;
+    int length;
+    int unsigned open;
+    int unsigned cleared;
+    int unsigned marker;
+    int unsigned ring_last;
+    int error;
+    string what;
+    what = "AFE_RESET in the tip window of burst 1";
+    tip_start = 394;
+    length = least_period(WINDOW) - RESTART_REST;
+
+    chip_reset();
+    restart_begin(tip_start);
+    reg_write(REG_HYP_ENABLE, 32'h1);
+    reg_write(REG_SCORE_MIN, 32'd1);
+    reg_write(REG_LOOP_GAIN, GAIN);
+    reg_write(REG_TIP_START, tip_start);
+    pen_begin(1'b1, WINDOW, 1'b1, RESTART_PERIOD);
+    open = tip_start + RESTART_PERIOD;
+    pause_at(open - 100);
+    pen_row = 20;
+    pen_col = 100;
+    resume();
+
+    // Reset after 128 tip samples
+    pause_at(open + 128);
+    reg_write(REG_CTRL, CTRL_GO | CTRL_AFE_RESET);
+    resume();
+    cleared = open + 178;
+    pause_at(cleared);
+    reg_write(REG_CTRL, CTRL_GO);
+
+    // Remaining 256 tip samples and the ring window from the marker on
+    marker = restart_marker(cleared);
+    ring_last = marker + length - 128 - 1;
+    open = marker + tip_start;
+    if (open <= ring_last || open > ring_last + RESTART_REST)
+      fatal($sformatf("%s: TIP_START is met at word %0d, outside the rest after word %0d", what, open, ring_last));
+    open += RESTART_PERIOD;
+    pen_origin = open;
+    pen_split = 1'b1;
+    pen_split_end = 384;
+    pen_level_late = RESTART_LATE_LEVEL;
+    mark_index = ring_last;
+    mark_armed = 1'b1;
+    resume();
+    restart_expect_open(open, 2, what);
+
+    // Burst 1 tracks row 10, where the pen no longer is
+    pause_at(open + length + 8);
+    error = tip_error(PEN_LEVEL, RESTART_LATE_LEVEL);
+    spacing_decision(0, GAIN, RESTART_PERIOD, WINDOW);
+    spacing_decision(tip_error(0, 0), GAIN, RESTART_PERIOD, WINDOW);
+    spacing_decision(error, GAIN, RESTART_PERIOD, WINDOW);
+    reg_expect(REG_LOOP_STATE, {24'(spacing_integrator), 8'(error)}, '1, {what, ": LOOP_STATE after burst 2"});
+    reg_expect(REG_TIP_START, spacing_tip_start, '1, {what, ": TIP_START after burst 2"});
+    expect_report(0, pen_report(0, 0, 0), '1, what);
+    expect_report(1, 64'h8000_0000_0000_0000 | pen_report(0, 1, 0, 20, 100), '1,
+                  {what, ": burst 1 is flagged invalid"});
+    expect_report(2, pen_report(0, 2, 0, 20, 100), '1, what);
+    expect_report_count(3, what);
+    word_gate = words_sent;
+  endtask
+
+  // RUN restarts that bring the timer to TIP_START 0 on the last sample of the rest after
+  // burst 0, and on the first sample after the rest that follows burst 1
+  task automatic restart_at_rest_end();
+    int length;
+    int unsigned ring_last;
+    int unsigned restart;
+    string what;
+    what = "RUN set again at the end of the rest";
+    length = least_period(32'h0000_0011) - RESTART_REST;
+
+    chip_reset();
+    pen_begin(1'b1, 32'h0000_0011, 1'b1, RESTART_PERIOD);
+    pause_at(64);
+    reg_write(REG_CTRL, CTRL_AFE_RUN);
+    resume();
+    ring_last = length - 1;
+    restart = ring_last + RESTART_REST;
+    pause_at(restart);
+    reg_write(REG_CTRL, CTRL_GO);
+    resume();
+    restart_expect_open(restart + RESTART_PERIOD, 1, what);
+
+    pause_at(restart + RESTART_PERIOD + 64);
+    reg_write(REG_CTRL, CTRL_AFE_RUN);
+    resume();
+    ring_last = restart + RESTART_PERIOD + length - 1;
+    restart = ring_last + RESTART_REST + 1;
+    pause_at(restart);
+    reg_write(REG_CTRL, CTRL_GO);
+    reg_expect(REG_BURST_COUNT, 32'd1, '1, {what, ": burst 1 before RUN is set again"});
+    resume();
+    pause_at(restart + 8);
+    reg_expect(REG_BURST_COUNT, 32'd2, '1, {what, ": burst 2 opens on the first sample after the rest"});
+    resume();
+
+    pause_at(restart + length + 8);
+    for (int i = 0; i < 3; i++) expect_report(i, pen_report(0, i, 0), '1, what);
+    expect_report_count(3, what);
+    word_gate = words_sent;
+  endtask
+
+  task automatic check_window_restarts();
+    deadline_ns += 100000.0 * period_ns;
+    restart_in_ring();
+    restart_after_run();
+    restart_in_tip();
+    restart_at_rest_end();
+  endtask
+
   // MAIN SEQUENCE
   initial begin
     bit vectors_ok;
