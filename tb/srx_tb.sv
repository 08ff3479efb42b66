`timescale 1ns / 1ps

// Self-checking testbench of srx_chip, driven at the chip's ports only.
module srx_tb;

  // REGISTER MAP
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_HYP_ENABLE = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] REG_ERRORS = 7'h06;
  localparam logic [6:0] REG_BIST_RESULT = 7'h07;
  localparam logic [6:0] REG_ROWS = 7'h08;
  localparam logic [6:0] REG_PRODUCT_SHIFT = 7'h09;
  localparam logic [6:0] REG_NOISE_PARAM = 7'h0A;
  localparam logic [6:0] REG_NOISE_INIT = 7'h0B;
  localparam logic [6:0] REG_SCORE_MIN = 7'h0C;
  localparam logic [6:0] REG_BURST_PERIOD = 7'h0D;
  localparam logic [6:0] REG_TIP_START = 7'h0E;
  localparam logic [6:0] REG_WINDOW = 7'h0F;
  localparam logic [6:0] REG_LOOP_GAIN = 7'h10;
  localparam logic [6:0] REG_LOOP_STATE = 7'h11;
  localparam logic [6:0] REG_BURST_COUNT = 7'h12;
  localparam logic [6:0] REG_REPORT_HI = 7'h13;
  localparam logic [6:0] REG_REPORT_LO = 7'h14;
  localparam logic [6:0] REG_PROFILE_ADDR = 7'h15;
  localparam logic [6:0] REG_PROFILE_DATA = 7'h16;
  localparam logic [6:0] REG_NCO_STEP0 = 7'h17;

  localparam logic [31:0] ID_VALUE = 32'h5352_0104;
  localparam int NUM_HYP = 4;
  localparam logic [31:0] ALL_HYP = 32'h0000_000F;

  localparam logic [31:0] CTRL_RUN = 32'h0001;
  localparam logic [31:0] CTRL_AFE_RUN = 32'h0002;
  localparam logic [31:0] CTRL_LOCKED = 32'h0004;
  localparam logic [31:0] CTRL_DP_RESET = 32'h0008;
  localparam logic [31:0] CTRL_AFE_RESET = 32'h0010;
  localparam logic [31:0] CTRL_BIST_START = 32'h0020;
  localparam logic [31:0] CTRL_PROFILE_HOLD = 32'h0040;
  localparam logic [31:0] CTRL_GO = CTRL_RUN | CTRL_AFE_RUN;

  localparam logic [31:0] ST_REPORT_READY = 32'h0000_0001;
  localparam logic [31:0] ST_REPORT_FULL = 32'h0000_0002;
  localparam logic [31:0] ST_NOISE_VALID = 32'h0000_0004;
  localparam logic [31:0] ST_BIST_BUSY = 32'h0000_0008;
  localparam logic [31:0] ST_BIST_DONE = 32'h0000_0010;
  localparam logic [31:0] ST_BIST_FAIL = 32'h0000_0020;
  localparam logic [31:0] ST_HOLD_ACTIVE = 32'h0000_0040;
  localparam logic [31:0] ST_TRACKING = 32'h0000_0080;
  localparam logic [31:0] ST_WINNER = 32'h0000_0700;
  localparam logic [31:0] ST_WINNER_VALID = 32'h0000_0800;
  localparam logic [31:0] ST_REPORT_COUNT = 32'h0000_F000;
  localparam logic [31:0] ST_PROFILE_BURST = 32'h01FF_0000;
  localparam logic [31:0] ST_FIFO = ST_REPORT_READY | ST_REPORT_FULL | ST_REPORT_COUNT;
  localparam logic [31:0] ST_BIST = ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_FAIL;
  localparam logic [31:0] ST_PROFILE = ST_HOLD_ACTIVE | ST_PROFILE_BURST;
  localparam logic [31:0] ST_LOOP = ST_TRACKING | ST_WINNER | ST_WINNER_VALID;

  localparam logic [31:0] IRQ_REPORT = 32'h01;
  localparam logic [31:0] IRQ_DROP = 32'h02;
  localparam logic [31:0] IRQ_FRAME = 32'h04;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h08;
  localparam logic [31:0] IRQ_BIST = 32'h10;

  localparam logic [31:0] BIST_ALL_MEMORIES = 32'h0000_006F;  // accumulators, noise map, profile

  // BENCH SETTINGS
  localparam real AFE_CLK_DELAY_NS = 3.3;
  localparam real AFE_DRIVE_NS = 2.0;
  localparam int AFE_FILL_WORDS = 8;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_LEAD_NS = 60.0;
  localparam real SPI_GAP_NS = 100.0;

  localparam int SETTLE_CYCLES = 1024;
  localparam int SPI_READ_EDGE8_CYCLES = 88;
  localparam int STALL_CYCLES = 20000;
  localparam int BIST_CYCLES = 40000;
  localparam int BIST_PIN_CYCLES = 5126;       // from the edge that first samples bist_start high
  localparam int BIST_WRITE_CYCLES = 5125;     // from the cycle in which the CTRL write takes effect
  localparam int WRITE_EFFECT_CYCLES = 8;
  localparam int LATENCY_LIMIT = 650;
  localparam int LATENCY_TIMEOUT = 5000;
  localparam int MAX_FAILURES = 5;
  localparam int unsigned GATE_OPEN = 32'hFFFF_FFFF;

  localparam int MAX_WORDS = 60000;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_REPORTS = 256;
  localparam int MAX_SETUP = 64;
  localparam int MAX_FINAL = 64;

  // The bench pen sits on one row and one column electrode with a constant sample.
  // With every NCO step at zero a sample of 1000 integrates to a magnitude of 15999.
  localparam int PEN_PERIOD = 1024;
  localparam int PEN_LEVEL = 1000;
  localparam logic [15:0] PEN_MAG = 16'd15999;
  localparam int FIRST_COLUMN = 48;

  // Cycles from sending the last ring word of a burst to the start of a read
  // whose request lands in the middle of that burst's ring pass
  localparam int PROFILE_READ_DELAY = 285;

  // Integrator clamp: a two-frame tip window with the pen in its first frame only
  // gives err = 127 in every tracking burst, which adds 127 x 255 = 32385 at KI 255
  // and moves the window 127 samples earlier. The pen's bursts come that much
  // earlier too, so the integrator passes 2^23 - 1 in the 260th tracking burst.
  // The period leaves the 6 us gap after the ring window even with the step.
  localparam int CLAMP_PERIOD = 864;
  localparam int CLAMP_STEP = 127;
  localparam int CLAMP_ERROR = 127;
  localparam int CLAMP_GAIN_STEP = CLAMP_ERROR * 255;
  localparam int CLAMP_BURSTS = 260;
  localparam logic [23:0] INTEGRATOR_MAX = 24'h7F_FFFF;

  // PORTS
  logic osc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic afe_clk;
  logic [11:0] afe_data = '0;
  logic afe_valid = 1'b0;
  logic afe_frame = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic bist_start = 1'b0;
  wire afe_conv_clk;
  wire afe_run;
  wire [2:0] afe_gain;
  wire spi_miso;
  wire irq_n;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  srx_chip dut (
    .osc_clk     (osc_clk),
    .rst_n       (rst_n),
    .afe_clk     (afe_clk),
    .afe_data    (afe_data),
    .afe_valid   (afe_valid),
    .afe_frame   (afe_frame),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .bist_start  (bist_start),
    .afe_conv_clk(afe_conv_clk),
    .afe_run     (afe_run),
    .afe_gain    (afe_gain),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .scan_out    (scan_out),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // RUN STATE
  string test_name = "";
  int failures = 0;
  longint cycle = 0;
  real period_ns = 8.68;
  real deadline_ns = 1.0e6;

  bit stopping = 1'b0;

  // The time step runs to its end after $finish, so later messages are held back.
  function automatic void fail(input string message);
    if (stopping) return;
    $display("BENCH FAIL [%s] at %0.1f ns: %s", test_name, $realtime, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    if (stopping) return;
    $display("BENCH FAIL [%s] at %0.1f ns: %s", test_name, $realtime, message);
    $display("BENCH FAIL: run abandoned");
    stopping = 1'b1;
    $finish;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) osc_clk = ~osc_clk;
  end

  always @(posedge osc_clk) cycle <= cycle + 1;

  // The AFE returns its clock with a fixed delay. For the overflow checks the
  // return clock is taken from osc_clk instead, at twice the conversion rate.
  logic conv_delayed = 1'b0;
  logic osc_delayed = 1'b0;
  logic afe_fast = 1'b0;
  always @(afe_conv_clk) conv_delayed <= #(AFE_CLK_DELAY_NS) afe_conv_clk;
  always @(osc_clk) osc_delayed <= #(AFE_CLK_DELAY_NS) osc_clk;

  // The AFE takes afe_run on each rising edge of afe_conv_clk. The pin itself
  // changes on that edge, so its level is sampled on the falling edge before.
  // A stopped AFE holds afe_clk low. The gate moves on a rising edge of
  // afe_conv_clk, where the delayed clock is still low, so no short pulse
  // appears. With afe_free set the clock runs whatever afe_run does.
  logic run_level = 1'b0;
  logic afe_converting = 1'b0;
  logic afe_free = 1'b0;
  int fill_left = 0;
  always @(negedge afe_conv_clk) run_level = (afe_run === 1'b1);
  always @(posedge afe_conv_clk) afe_converting = run_level;
  assign afe_clk = (afe_fast ? osc_delayed : conv_delayed) & (afe_converting | afe_free);

  // The first words after a restart carry afe_valid low while the AFE's
  // pipeline fills, which also gives the receiver its clock before the first word.
  always @(posedge afe_converting) if (!afe_free) fill_left = AFE_FILL_WORDS;

  // WATCHDOG
  initial begin
    forever begin
      #10000;
      if ($realtime > deadline_ns) fatal($sformatf("watchdog expired (limit %0.0f ns)", deadline_ns));
    end
  end

  // AFE OUTPUT MONITOR
  real conv_rise_ns = -1.0;
  int conv_rises = 0;
  always @(posedge afe_conv_clk) begin
    conv_rise_ns = $realtime;
    conv_rises++;
  end

  always @(afe_run or afe_gain) begin
    real changed_ns;
    changed_ns = $realtime;
    if (rst_n === 1'b1) begin
      #0.1;
      if (conv_rise_ns != changed_ns)
        fail($sformatf("afe_run/afe_gain changed at %0.2f ns, away from a rising edge of afe_conv_clk", changed_ns));
    end
  end

  longint gain_change_cycle = 0;
  always @(afe_gain) gain_change_cycle = cycle;

  longint bist_done_cycle = 0;
  longint bist_sample_cycle = 0;
  int bist_done_rises = 0;
  always @(posedge bist_done) begin
    bist_done_cycle = cycle;
    bist_done_rises++;
  end

  // SPI HOST
  bit spi_taken = 1'b0;
  longint spi_edge_cycle = 0;
  int spi_transfers = 0;

  task automatic spi_acquire();
    while (spi_taken) @(spi_taken);
    spi_taken = 1'b1;
  endtask

  task automatic spi_release();
    spi_taken = 1'b0;
  endtask

  // Clocks out tx from bit 63 down and returns the MISO samples, last one in bit 0.
  task automatic spi_shift(input logic [63:0] tx, input int clocks, output logic [63:0] rx);
    rx = '0;
    if (spi_miso !== 1'b0) fail("spi_miso is not low while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_mosi = tx[63];
    #(SPI_LEAD_NS);
    for (int i = 0; i < clocks; i++) begin
      rx = {rx[62:0], spi_miso};
      spi_sclk = 1'b1;
      spi_edge_cycle = cycle;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (i < 63) ? tx[62-i] : 1'b1;
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_NS);
    if (spi_miso !== 1'b0) fail("spi_miso is not low after spi_cs_n rose");
    spi_transfers++;
  endtask

  // Turnaround and don't-care bits vary from one read to the next.
  function automatic logic [39:0] spi_filler();
    case (spi_transfers % 4)
      0: return 40'h00_0000_0000;
      1: return 40'hFF_FFFF_FFFF;
      2: return 40'hA5_5A5A_A5A5;
      default: return 40'h3C_C3C3_3C3C;
    endcase
  endfunction

  task automatic spi_write_held(input logic [6:0] addr, input logic [31:0] data, input int extra = 0);
    logic [63:0] rx;
    spi_shift({1'b0, addr, data, 24'hFF_FFFF}, 40 + extra, rx);
    if (rx != 0) fail($sformatf("spi_miso not zero during the write to 0x%02h", addr));
  endtask

  task automatic spi_read_held(input logic [6:0] addr, output logic [31:0] data, input int extra = 0);
    logic [63:0] rx;
    spi_shift({1'b1, addr, spi_filler(), 16'hFFFF}, 48 + extra, rx);
    rx = rx >> extra;
    if (rx[47:32] != 0) fail($sformatf("spi_miso not zero in the first 16 clocks of the read of 0x%02h", addr));
    data = rx[31:0];
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] data, input int extra = 0);
    spi_acquire();
    spi_write_held(addr, data, extra);
    spi_release();
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [31:0] data, input int extra = 0);
    spi_acquire();
    spi_read_held(addr, data, extra);
    spi_release();
  endtask

  task automatic reg_expect(input logic [6:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, got, want, mask));
  endtask

  task automatic spi_cut(input logic [63:0] tx, input int clocks);
    logic [63:0] rx;
    spi_acquire();
    spi_shift(tx, clocks, rx);
    spi_release();
  endtask

  task automatic expect_irq(input logic level, input string what);
    if (irq_n !== level) fail($sformatf("%s: irq_n is %b, expected %b", what, irq_n, level));
  endtask

  // VECTORS
  logic [31:0] stream_mem[0:MAX_WORDS];
  logic [63:0] report_mem[0:MAX_REPORTS + 1];
  logic [79:0] event_mem[0:MAX_EVENTS];
  logic [39:0] setup_mem[0:MAX_SETUP];
  logic [71:0] final_mem[0:MAX_FINAL];
  int unsigned stream_count = 0;
  int report_count = 0;
  int event_count = 0;
  int bist_events = 0;
  int setup_count = 0;
  int final_count = 0;

  function automatic bit vector_file(input string name, output string path);
    int handle;
    path = {"tests/cases/", test_name, "/", name, ".memh"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_vectors();
    string path;
    bit ok = 1;
    foreach (stream_mem[i]) stream_mem[i] = '1;
    foreach (report_mem[i]) report_mem[i] = '1;
    foreach (event_mem[i]) event_mem[i] = '1;
    foreach (setup_mem[i]) setup_mem[i] = '1;
    foreach (final_mem[i]) final_mem[i] = '1;

    if (vector_file("setup", path)) begin
      $readmemh(path, setup_mem);
      setup_count = -1;
      for (int i = 0; i <= MAX_SETUP; i++)
        if (setup_mem[i][39:32] == 8'hFF) begin
          setup_count = i;
          break;
        end
      if (setup_count < 0) begin
        fail($sformatf("%s has no end line (address 0xFF)", path));
        ok = 0;
      end
    end else ok = 0;

    if (vector_file("stream", path)) begin
      $readmemh(path, stream_mem);
      stream_count = stream_mem[0];
      if (stream_count > MAX_WORDS) begin
        fail($sformatf("%s gives %0d words, more than %0d", path, stream_count, MAX_WORDS));
        ok = 0;
      end else if (stream_count > 0 && stream_mem[stream_count] === '1) begin
        fail($sformatf("%s holds fewer words than its count %0d", path, stream_count));
        ok = 0;
      end else if (stream_count < MAX_WORDS && stream_mem[stream_count + 1] !== '1) begin
        fail($sformatf("%s holds more words than its count %0d", path, stream_count));
        ok = 0;
      end
    end else ok = 0;

    if (vector_file("events", path)) begin
      $readmemh(path, event_mem);
      event_count = -1;
      bist_events = 0;
      for (int i = 0; i <= MAX_EVENTS; i++) begin
        logic [7:0] op;
        op = event_mem[i][55:48];
        if (op == 8'hFF) begin
          event_count = i;
          break;
        end
        if (!(op inside {8'h00, 8'h80, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08})) begin
          fail($sformatf("%s line %0d has the unknown op 0x%02h", path, i, op));
          ok = 0;
        end
        if (event_mem[i][79:56] > stream_count || (i > 0 && event_mem[i][79:56] < event_mem[i-1][79:56])) begin
          fail($sformatf("%s line %0d has the index %0d out of order or past the stream", path, i,
                         event_mem[i][79:56]));
          ok = 0;
        end
        if (op == 8'h05 || op == 8'h03) bist_events++;
      end
      if (event_count < 0) begin
        fail($sformatf("%s has no end line (op 0xFF)", path));
        ok = 0;
      end
    end else ok = 0;

    if (vector_file("reports", path)) begin
      $readmemh(path, report_mem);
      report_count = int'(report_mem[0]);
      if (report_mem[0] > MAX_REPORTS) begin
        fail($sformatf("%s gives %0d reports, more than %0d", path, report_mem[0], MAX_REPORTS));
        ok = 0;
      end else if ((report_count > 0 && report_mem[report_count] === '1) || report_mem[report_count + 1] !== '1) begin
        fail($sformatf("%s does not hold exactly its count of %0d reports", path, report_count));
        ok = 0;
      end
    end else ok = 0;

    if (vector_file("final", path)) begin
      $readmemh(path, final_mem);
      final_count = -1;
      for (int i = 0; i <= MAX_FINAL; i++)
        if (final_mem[i][71:64] == 8'hFF) begin
          final_count = i;
          break;
        end
      if (final_count < 0) begin
        fail($sformatf("%s has no end line (address 0xFF)", path));
        ok = 0;
      end
    end else ok = 0;

    return ok;
  endfunction

  // AFE SOURCE
  typedef enum logic [1:0] {SOURCE_IDLE, SOURCE_VECTORS, SOURCE_LIST, SOURCE_PEN} source_t;
  source_t afe_source = SOURCE_IDLE;
  int unsigned words_sent = 0;
  int unsigned word_gate = 0;
  bit word_on_bus = 1'b0;  // sent, not yet captured
  logic [15:0] list_words[$];

  bit pen_on = 1'b1;
  bit pen_split = 1'b0;
  bit pen_early_only = 1'b0;
  int pen_period = PEN_PERIOD;
  int pen_step = 0;
  int pen_row = 10;
  int pen_col = 68;
  int pen_level = PEN_LEVEL;
  int pen_level_late = PEN_LEVEL;
  int pen_electrode = 0;
  longint pen_glitch_word = -1;

  bit mark_armed = 1'b0;
  bit mark_pending = 1'b0;
  bit mark_busy = 1'b0;
  int unsigned mark_index = 0;
  longint mark_cycle = 0;

  // Word of the pen burst in progress. Bursts come every pen_period words, and from
  // the third on pen_step words earlier each.
  function automatic int pen_phase(input int unsigned index);
    if (pen_step == 0 || index < pen_period) return index % pen_period;
    return (index - pen_period) % (pen_period - pen_step);
  endfunction

  // A glitch word restarts the electrode count, so the chip sees an early marker there.
  // With pen_split the second frame of a two-frame tip window carries pen_level_late,
  // and with pen_early_only the pen is there in the first frame of each burst alone.
  function automatic logic [15:0] pen_word(input int unsigned index);
    int level;
    int phase;
    logic [11:0] sample;
    if (longint'(index) == pen_glitch_word) pen_electrode = 0;
    phase = pen_phase(index);
    level = (pen_split && phase >= 128 && phase < 256) ? pen_level_late : pen_level;
    if (pen_early_only && phase >= 128) level = 0;
    sample = (pen_on && (pen_electrode == pen_row || pen_electrode == pen_col)) ? level[11:0] : 12'h000;
    pen_word = {1'b1, pen_electrode == 0, 2'b00, sample};
    pen_electrode = (pen_electrode + 1) % 128;
  endfunction

  // Unless afe_free is set, a word is driven only while afe_run is high, so the
  // word left on the pins when the clock stops is always an empty one.
  task automatic drive_word();
    logic [15:0] word;
    bit have;
    have = 1'b0;
    word = '0;
    if (fill_left > 0) fill_left--;
    else if (rst_n === 1'b1 && (afe_run === 1'b1 || afe_free) && words_sent < word_gate) begin
      case (afe_source)
        SOURCE_VECTORS:
          if (words_sent < stream_count) begin
            word = stream_mem[words_sent + 1][15:0];
            have = 1'b1;
          end
        SOURCE_LIST:
          if (list_words.size() != 0) begin
            word = list_words.pop_front();
            have = 1'b1;
          end
        SOURCE_PEN: begin
          word = pen_word(words_sent);
          have = 1'b1;
        end
        default: ;
      endcase
    end
    afe_valid = have & word[15];
    afe_frame = have & word[14];
    afe_data = have ? word[11:0] : 12'h000;
    word_on_bus = have;
    if (have) begin
      if (mark_armed && words_sent == mark_index) begin
        mark_cycle = cycle;
        mark_armed = 1'b0;
        mark_pending = 1'b1;
      end
      words_sent++;
    end
  endtask

  always @(posedge afe_clk) begin
    word_on_bus = 1'b0;
    #(AFE_DRIVE_NS);
    drive_word();
  end

  always @(negedge rst_n) begin
    afe_valid = 1'b0;
    afe_frame = 1'b0;
    afe_data = '0;
    word_on_bus = 1'b0;
  end

  // Switched on a rising edge of afe_conv_clk, where the delayed clock is low
  task automatic set_afe_free(input bit free);
    @(posedge afe_conv_clk);
    afe_free = free;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge osc_clk);
  endtask

  task automatic wait_words(input int unsigned target);
    int idle = 0;
    int unsigned last = words_sent;
    while (words_sent < target) begin
      @(posedge osc_clk);
      if (words_sent != last) begin
        last = words_sent;
        idle = 0;
      end else if (++idle > STALL_CYCLES) begin
        fatal($sformatf("the stream stalled at word %0d of %0d (afe_run %b)", words_sent, target, afe_run));
      end
    end
  endtask

  task automatic wait_list_sent();
    int idle = 0;
    while (list_words.size() != 0) begin
      @(posedge osc_clk);
      if (++idle > STALL_CYCLES + 20 * MAX_WORDS) fatal("the word list was not sent");
    end
    wait_cycles(64);
  endtask

  // REPORT READER
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;
  bit report_collect = 1'b0;
  int reports_read = 0;
  logic [63:0] collected[$];

  function automatic void take_report(input logic [63:0] report);
    if (report_collect) begin
      collected.push_back(report);
    end else if (reports_read >= report_count) begin
      fail($sformatf("unexpected report %016h, only %0d expected", report, report_count));
    end else if (report !== report_mem[reports_read + 1]) begin
      fail($sformatf("report %0d is %016h, expected %016h", reports_read, report, report_mem[reports_read + 1]));
    end
    reports_read++;
  endfunction

  initial begin
    forever begin
      logic [31:0] high, low;
      wait (reader_on && irq_n === 1'b0);
      reader_busy = 1'b1;
      spi_acquire();
      spi_read_held(REG_REPORT_HI, high);
      spi_read_held(REG_REPORT_LO, low);
      spi_release();
      if ({high, low} == 64'h0) begin
        // Another interrupt holds irq_n low with the FIFO empty.
        for (int i = 0; i < 2000 && reader_on && irq_n === 1'b0; i++) @(posedge osc_clk);
      end else begin
        take_report({high, low});
      end
      reader_busy = 1'b0;
    end
  end

  task automatic reader_drain();
    logic [31:0] status;
    for (int tries = 0; ; tries++) begin
      while (reader_busy) @(posedge osc_clk);
      if (!reader_on || irq_n === 1'b1) break;
      reg_read(REG_STATUS, status);
      if (!status[0]) break;
      if (tries > 40) fatal("reports are waiting, but the reader does not empty the report FIFO");
      wait_cycles(200);
    end
  endtask

  // LATENCY MONITOR
  int latency_max = -1;
  int marks_set = 0;
  int marks_measured = 0;

  initial begin
    forever begin
      longint start;
      int i;
      wait (mark_pending);
      mark_busy = 1'b1;
      mark_pending = 1'b0;
      start = mark_cycle;
      if (irq_n === 1'b0) begin
        $display("NOTE latency mark at word %0d: irq_n already low when the word was sent", mark_index);
        for (i = 0; i < LATENCY_TIMEOUT && irq_n === 1'b0; i++) @(negedge osc_clk);
      end
      for (i = 0; i < LATENCY_TIMEOUT; i++) begin
        @(negedge osc_clk);
        if (irq_n === 1'b0) break;
      end
      if (irq_n === 1'b0) begin
        int latency;
        latency = int'(cycle - start);
        marks_measured++;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("report latency after word %0d is %0d cycles, above %0d", mark_index, latency, LATENCY_LIMIT));
      end else begin
        fail($sformatf("no report within %0d cycles of the latency mark at word %0d", LATENCY_TIMEOUT, mark_index));
      end
      mark_busy = 1'b0;
    end
  end

  // BACKGROUND WRITES
  logic [38:0] background_writes[$];
  bit background_busy = 1'b0;

  initial begin
    forever begin
      logic [38:0] job;
      wait (background_writes.size() != 0);
      background_busy = 1'b1;
      job = background_writes.pop_front();
      reg_write(job[38:32], job[31:0]);
      background_busy = 1'b0;
    end
  end

  // RESET AND PAUSES
  // The core leaves reset two cycles after rst_n rises. The caller's next
  // transfer starts release_cycles after rst_n rises.
  task automatic pulse_reset(input int release_cycles = 2);
    spi_acquire();
    @(posedge osc_clk);
    #1 rst_n = 1'b0;
    wait_cycles(20);
    #1 rst_n = 1'b1;
    wait_cycles(release_cycles);
    #1;
    spi_release();
  endtask

  task automatic chip_reset(input int release_cycles = 2);
    reader_on = 1'b0;
    afe_source = SOURCE_IDLE;
    word_gate = 0;
    words_sent = 0;
    list_words.delete();
    mark_armed = 1'b0;
    pulse_reset(release_cycles);
  endtask

  task automatic pause_at(input int unsigned word);
    word_gate = word;
    wait_words(word);
    wait (!word_on_bus);
    wait_cycles(SETTLE_CYCLES);
    reader_drain();
  endtask

  task automatic resume();
    word_gate = GATE_OPEN;
  endtask

  // BIST
  // The next edge is the first to sample the pin high.
  task automatic pulse_bist_pin();
    @(posedge osc_clk);
    #1 bist_start = 1'b1;
    bist_sample_cycle = cycle + 1;
    wait_cycles(4);
    #1 bist_start = 1'b0;
  endtask

  task automatic bist_wait(input longint start, input string what, output int duration,
                           input logic failing = 1'b0);
    int i;
    for (i = 0; i < BIST_CYCLES + 32 && bist_done !== 1'b1; i++) @(posedge osc_clk);
    if (bist_done !== 1'b1)
      fatal($sformatf("%s: bist_done not high %0d cycles after the start", what, BIST_CYCLES + 32));
    duration = int'(bist_done_cycle - start);
    if (bist_fail !== failing)
      fail($sformatf("%s: bist_fail is %b with bist_done, expected %b", what, bist_fail, failing));
  endtask

  // Pin start: bist_done falls within the synchronizer delay, then rises at the end.
  task automatic bist_from_pin(input string what, output int duration, input logic failing = 1'b0);
    bit was_done;
    was_done = bist_done;
    pulse_bist_pin();
    if (was_done) begin
      for (int i = 0; i < 16 && bist_done === 1'b1; i++) @(posedge osc_clk);
      if (bist_done !== 1'b0) fail($sformatf("%s: bist_done did not fall at the start", what));
    end
    bist_wait(bist_sample_cycle, what, duration, failing);
    if (duration != BIST_PIN_CYCLES)
      fail($sformatf("%s: bist_done rose %0d cycles after the edge that sampled bist_start, expected %0d",
                     what, duration, BIST_PIN_CYCLES));
  endtask

  // Register start: the write takes effect on one of the WRITE_EFFECT_CYCLES edges after the 40th SCLK edge.
  task automatic check_bist_write_length(input int duration, input string what);
    if (duration <= BIST_WRITE_CYCLES || duration > BIST_WRITE_CYCLES + WRITE_EFFECT_CYCLES)
      fail($sformatf("%s: bist_done rose %0d cycles after the last SCLK edge of the write, expected %0d to %0d",
                     what, duration, BIST_WRITE_CYCLES + 1, BIST_WRITE_CYCLES + WRITE_EFFECT_CYCLES));
    else
      $display("NOTE %s: bist_done %0d cycles after the last SCLK edge of the write", what, duration);
  endtask

  // The memories read zero in test mode. Leaving test mode does not reset the
  // chip, so the result stays until the next start.
  task automatic bist_in_test_mode(input string what);
    int duration;
    @(posedge osc_clk);
    #1 test_mode = 1'b1;
    bist_from_pin(what, duration, 1'b1);
    @(posedge osc_clk);
    #1 test_mode = 1'b0;
    wait_cycles(16);
  endtask

  task automatic noise_valid_wait(input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 8; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[2]) return;
    end
    fail($sformatf("%s: STATUS.NOISE_VALID not set after BIST", what));
  endtask

  // Words sent one per core cycle overflow the receiver FIFO. The case gives the
  // least and most words that may be dropped, which OVERFLOW must count.
  task automatic afe_fast_run(input int unsigned index, input logic [31:0] data, input string what);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int unsigned words;
    int dropped;
    words = data[15:0];
    reg_read(REG_ERRORS, errors_before);
    select_afe_clock(1'b1);
    word_gate = index + words;
    wait_words(index + words);
    wait (!word_on_bus);
    select_afe_clock(1'b0);
    wait_cycles(SETTLE_CYCLES);
    reg_read(REG_ERRORS, errors_after);
    dropped = int'(errors_after[23:12]) - int'(errors_before[23:12]);
    $display("NOTE %s: %0d of %0d words at twice the rate dropped", what, dropped, words);
    if (dropped < int'(data[23:16]) || dropped > int'(data[31:24]))
      fail($sformatf("%s: OVERFLOW counts %0d of %0d words sent at twice the rate, expected %0d to %0d", what,
                     dropped, words, data[23:16], data[31:24]));
    if (errors_after[11:0] != errors_before[11:0])
      fail($sformatf("%s: FRAME moved from %0d to %0d in a run without markers", what, errors_before[11:0], errors_after[11:0]));
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, IRQ_OVERFLOW, {what, ": OVERFLOW status"});
  endtask

  // VECTOR PLAYER
  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++) reg_write(setup_mem[i][38:32], setup_mem[i][31:0]);
  endtask

  task automatic play_vectors();
    int duration;
    logic [31:0] value;
    report_collect = 1'b0;
    reports_read = 0;
    afe_source = SOURCE_VECTORS;
    words_sent = 0;
    word_gate = 0;
    reader_on = 1'b1;
    apply_setup();

    for (int e = 0; e < event_count; e++) begin
      int unsigned index;
      logic [7:0] op;
      logic [6:0] addr;
      logic [31:0] data;
      index = event_mem[e][79:56];
      op = event_mem[e][55:48];
      addr = event_mem[e][46:40];
      data = event_mem[e][31:0];
      word_gate = index;
      wait_words(index);
      case (op)
        8'h00: begin
          pause_at(index);
          reg_write(addr, data);
        end
        8'h80: background_writes.push_back({addr, data});
        8'h01: reader_on = 1'b0;
        8'h02: reader_on = 1'b1;
        8'h03: begin
          pause_at(index);
          pulse_reset();
          apply_setup();
        end
        8'h04: begin
          pause_at(index);
          reg_read(addr, value);
          if (value !== data)
            fail($sformatf("event %0d at word %0d: register 0x%02h reads 0x%08h, expected 0x%08h",
                           e, index, addr, value, data));
        end
        8'h05: begin
          pause_at(index);
          bist_from_pin($sformatf("event %0d", e), duration);
          noise_valid_wait($sformatf("event %0d", e));
        end
        8'h06: begin
          if (mark_armed || mark_pending) fail($sformatf("latency mark at word %0d overlaps the previous one", index));
          mark_index = index;
          mark_armed = 1'b1;
          marks_set++;
        end
        8'h07: begin
          pause_at(index);
          set_afe_free(data[0]);
        end
        8'h08: begin
          pause_at(index);
          afe_fast_run(index, data, $sformatf("event %0d", e));
        end
        default: fail($sformatf("event %0d has the unknown op 0x%02h", e, op));
      endcase
    end

    resume();
    wait_words(stream_count);
    while (background_writes.size() != 0 || background_busy) @(posedge osc_clk);
    wait (!word_on_bus);
    wait_cycles(2 * SETTLE_CYCLES);
    while (mark_armed || mark_pending || mark_busy) @(posedge osc_clk);
    reader_drain();

    for (int i = 0; i < final_count; i++)
      reg_expect(final_mem[i][70:64], final_mem[i][31:0], final_mem[i][63:32],
                 $sformatf("final check %0d", i));
    reader_drain();
    if (reports_read != report_count)
      fail($sformatf("%0d reports read, %0d expected", reports_read, report_count));
    if (marks_measured != marks_set)
      fail($sformatf("%0d of %0d latency marks measured", marks_measured, marks_set));

    if (test_name == "workload") begin
      int unsigned accepted;
      reg_read(REG_ERRORS, value);
      if (words_sent == 0) fail("no stream words were sent");
      else if (marks_measured == 0) fail("the workload has no latency mark");
      else begin
        accepted = words_sent - value[23:12];
        $display("FIGURE sample_throughput_permille %0d", (64'(accepted) * 1000) / words_sent);
        $display("FIGURE report_latency_cycles %0d", latency_max);
      end
    end
    $display("NOTE vectors: %0d words, %0d events, %0d reports, %0d final checks", words_sent, event_count,
             reports_read, final_count);
  endtask

  // PEN TRAFFIC
  function automatic logic [63:0] pen_report(input int hyp, input int burst, input bit locked,
                                             input int row = 10, input int col = 68);
    logic [11:0] row_position;
    logic [11:0] column_position;
    row_position = 12'(32 * row);
    column_position = 12'(32 * (col - FIRST_COLUMN));
    return {1'b0, 1'b0, locked, 1'b0, 3'(hyp), 9'(burst), row_position, column_position, row_position,
            column_position};
  endfunction

  localparam logic [63:0] MASK_IDENTITY = 64'hFFFF_0000_0000_0000;

  function automatic logic [31:0] fifo_status(input int count);
    return (32'(count) << 12) | (count != 0 ? ST_REPORT_READY : 32'h0) | (count == 8 ? ST_REPORT_FULL : 32'h0);
  endfunction

  function automatic void expect_report(input int position, input logic [63:0] want, input logic [63:0] mask,
                                        input string what);
    if (position >= collected.size())
      fail($sformatf("%s: report %0d missing, %0d read", what, position, collected.size()));
    else if ((collected[position] & mask) !== (want & mask))
      fail($sformatf("%s: report %0d is %016h, expected %016h under mask %016h", what, position,
                     collected[position], want, mask));
  endfunction

  function automatic void expect_report_count(input int count, input string what);
    if (collected.size() != count) fail($sformatf("%s: %0d reports read, expected %0d", what, collected.size(), count));
  endfunction

  // Starts the pen on a freshly reset chip. Burst b then opens at word b * PEN_PERIOD
  // for as long as every burst has a winner and TIP_START stays 0.
  task automatic pen_begin(input bit present = 1'b1, input logic [31:0] window = 32'h0000_0011,
                           input bit collect_now = 1'b1, input int period = PEN_PERIOD);
    report_collect = 1'b1;
    collected.delete();
    reports_read = 0;
    reg_write(REG_BURST_PERIOD, period);
    if (window != 32'h0000_0011) reg_write(REG_WINDOW, window);
    pen_on = present;
    pen_split = 1'b0;
    pen_early_only = 1'b0;
    pen_period = period;
    pen_step = 0;
    pen_row = 10;
    pen_col = 68;
    pen_level = PEN_LEVEL;
    pen_level_late = PEN_LEVEL;
    pen_electrode = 0;
    pen_glitch_word = -1;
    afe_source = SOURCE_PEN;
    words_sent = 0;
    word_gate = 0;
    reader_on = collect_now;
    reg_write(REG_CTRL, CTRL_GO);
    resume();
  endtask

  task automatic profile_expect(input logic [7:0] first, input logic [15:0] values[5], input string what);
    logic [31:0] value;
    logic [7:0] next;
    reg_write(REG_PROFILE_ADDR, {24'h0, first});
    for (int i = 0; i < 5; i++) begin
      reg_read(REG_PROFILE_DATA, value);
      if (value !== {16'h0, values[i]})
        fail($sformatf("%s: profile address %0d reads 0x%08h, expected 0x%08h", what, first + i, value, values[i]));
    end
    next = first + 8'd5;
    reg_expect(REG_PROFILE_ADDR, {24'h0, next}, '1, {what, ": PROFILE_ADDR after five reads"});
  endtask

  // HOST CHECKS
  function automatic logic [31:0] reset_value(input int addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_HYP_ENABLE: return ALL_HYP;
      REG_STATUS: return ST_NOISE_VALID;
      REG_IRQ_ENABLE: return 32'h0000_0001;
      REG_ROWS: return 32'h0000_0030;
      REG_PRODUCT_SHIFT: return 32'h0000_0005;
      REG_NOISE_PARAM: return 32'h0000_0038;
      REG_NOISE_INIT: return 32'h0100_0040;
      REG_SCORE_MIN: return 32'h0000_1000;
      REG_BURST_PERIOD: return 32'h0000_0C00;
      REG_WINDOW: return 32'h0000_0011;
      REG_LOOP_GAIN: return 32'h0000_0840;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input int addr);
    case (addr)
      REG_HYP_ENABLE: return ALL_HYP;
      REG_IRQ_ENABLE: return 32'h0000_001F;
      REG_ROWS: return 32'h0000_007F;
      REG_PRODUCT_SHIFT: return 32'h0000_0007;
      REG_NOISE_PARAM: return 32'h0000_007F;
      REG_NOISE_INIT: return 32'hFFFF_FFFF;
      REG_SCORE_MIN: return 32'h00FF_FFFF;
      REG_BURST_PERIOD: return 32'h0000_FFFF;
      REG_TIP_START: return 32'h0000_FFFF;
      REG_WINDOW: return 32'hFFFF_00FF;
      REG_LOOP_GAIN: return 32'h0000_FFFF;
      REG_PROFILE_ADDR: return 32'h0000_00FF;
      default: return (addr >= REG_NCO_STEP0 && addr < REG_NCO_STEP0 + NUM_HYP) ? 32'h00FF_FFFF : 32'h0000_0000;
    endcase
  endfunction

  task automatic sweep_reset_values(input string what);
    for (int addr = 0; addr < 32; addr++)
      if (addr != REG_PROFILE_DATA) reg_expect(7'(addr), reset_value(addr), '1, what);
  endtask

  // Early marker at 60, marker at count 1, and words with afe_valid low but
  // afe_frame high, which must be ignored. Exactly two errors count.
  task automatic queue_marker_errors();
    localparam logic [15:0] MARK = 16'hC123;
    localparam logic [15:0] WORD = 16'h8456;
    localparam logic [15:0] GHOST = 16'h4789;
    list_words.push_back(MARK);
    repeat (59) list_words.push_back(WORD);
    list_words.push_back(MARK);
    repeat (127) list_words.push_back(WORD);
    list_words.push_back(MARK);
    list_words.push_back(MARK);
    repeat (10) list_words.push_back(WORD);
    repeat (3) list_words.push_back(GHOST);
    list_words.push_back(MARK);
    repeat (40) list_words.push_back(WORD);
    repeat (2) list_words.push_back(GHOST);
    repeat (87) list_words.push_back(WORD);
    list_words.push_back(MARK);
    repeat (127) list_words.push_back(WORD);
  endtask

  // Switches the AFE clock source while both candidates are low, so no short pulse appears.
  task automatic select_afe_clock(input bit fast);
    do @(negedge osc_delayed); while (conv_delayed !== 1'b0);
    afe_fast = fast;
  endtask

  task automatic send_list(input bit fast = 1'b0);
    if (fast) select_afe_clock(1'b1);
    afe_source = SOURCE_LIST;
    words_sent = 0;
    resume();
    wait_list_sent();
    if (fast) select_afe_clock(1'b0);
  endtask

  task automatic check_host();
    logic [31:0] value;
    logic [31:0] first_high;
    logic [6:0] unlisted[9];
    logic [6:0] read_only[15];
    real rise_ns;

    // Reset values and the PROFILE_DATA increment
    chip_reset();
    for (int addr = 0; addr < 32; addr++) begin
      if (addr == REG_PROFILE_DATA) reg_read(7'(addr), value);
      else reg_expect(7'(addr), reset_value(addr), '1, "reset value");
    end
    reg_expect(REG_PROFILE_ADDR, 32'h1, '1, "PROFILE_ADDR after one PROFILE_DATA read");
    reg_write(REG_PROFILE_ADDR, 32'hFFFF_FFFE);
    reg_expect(REG_PROFILE_ADDR, 32'hFE, '1, "PROFILE_ADDR keeps bits 7:0");
    reg_read(REG_PROFILE_DATA, value);
    reg_read(REG_PROFILE_DATA, value);
    reg_expect(REG_PROFILE_ADDR, 32'h0, '1, "PROFILE_ADDR wraps modulo 256");

    // Addresses past 0x1F
    unlisted = '{7'h20, 7'h21, 7'h22, 7'h25, 7'h28, 7'h3F, 7'h40, 7'h55, 7'h7F};
    foreach (unlisted[i]) reg_expect(unlisted[i], 32'h0, '1, "unlisted address");
    reg_write(7'h22, 32'h0);
    reg_write(7'h25, 32'h1F);
    reg_write(7'h35, 32'h3);
    reg_expect(REG_HYP_ENABLE, ALL_HYP, '1, "write to 0x22 leaves HYP_ENABLE");
    reg_expect(REG_IRQ_ENABLE, 32'h01, '1, "write to 0x25 leaves IRQ_ENABLE");
    reg_expect(REG_PROFILE_ADDR, 32'h0, '1, "write to 0x35 leaves PROFILE_ADDR");

    // Read-write registers
    for (int addr = 0; addr < 32; addr++) begin
      logic [31:0] bits;
      bits = writable_bits(addr);
      if (bits == 0) continue;
      reg_write(7'(addr), 32'hFFFF_FFFF);
      reg_expect(7'(addr), bits, '1, "all ones written");
      if (addr == REG_IRQ_ENABLE) expect_irq(1'b1, "IRQ_ENABLE all ones with IRQ_STATUS clear");
      reg_write(7'(addr), 32'h5A5A_A5A5);
      reg_expect(7'(addr), 32'h5A5A_A5A5 & bits, '1, "pattern written");
      reg_write(7'(addr), reset_value(addr));
    end

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_ERRORS, REG_BIST_RESULT, REG_LOOP_STATE, REG_BURST_COUNT,
                  REG_REPORT_HI, REG_REPORT_LO, REG_PROFILE_DATA, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F};
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    sweep_reset_values("after writes to read-only registers and restores");

    // CTRL fields and the AFE outputs
    reg_write(REG_CTRL, 32'hFFFF_FFC4);
    check(int'(gain_change_cycle - spi_edge_cycle) <= 11,
          $sformatf("afe_gain changed %0d cycles after the last SCLK edge of the write, more than 11",
                    gain_change_cycle - spi_edge_cycle));
    check(afe_gain === 3'd7 && afe_run === 1'b0,
          $sformatf("afe_gain %0d afe_run %b after CTRL 0x7744", afe_gain, afe_run));
    reg_expect(REG_CTRL, 32'h0000_7744, '1, "CTRL with every field but the strobes set");
    reg_expect(REG_STATUS, ST_NOISE_VALID | ST_HOLD_ACTIVE, '1, "HOLD_ACTIVE with no snapshot running");
    reg_write(REG_CTRL, 32'h0000_2502);
    check(afe_gain === 3'd2 && afe_run === 1'b1,
          $sformatf("afe_gain %0d afe_run %b after CTRL 0x2502", afe_gain, afe_run));
    reg_expect(REG_CTRL, 32'h0000_2502, '1, "CTRL AFE_RUN, LOCK_HYP and AFE_GAIN");
    reg_expect(REG_STATUS, ST_NOISE_VALID, '1, "HOLD_ACTIVE falls when PROFILE_HOLD clears");
    @(posedge afe_conv_clk);
    rise_ns = $realtime;
    @(posedge afe_conv_clk);
    check($realtime - rise_ns > 2.0 * period_ns - 0.01 && $realtime - rise_ns < 2.0 * period_ns + 0.01,
          $sformatf("afe_conv_clk period is %0.3f ns", $realtime - rise_ns));

    // Soft resets leave the registers
    for (int addr = 0; addr < 32; addr++)
      if (writable_bits(addr) != 0) reg_write(7'(addr), 32'h5A5A_A5A5);
    reg_write(REG_CTRL, CTRL_DP_RESET | CTRL_AFE_RESET);
    reg_expect(REG_CTRL, CTRL_DP_RESET | CTRL_AFE_RESET, '1, "CTRL DP_RESET and AFE_RESET");
    reg_write(REG_CTRL, 32'h0);
    check(afe_gain === 3'd0 && afe_run === 1'b0, "afe_gain and afe_run low after CTRL cleared");
    for (int addr = 0; addr < 32; addr++)
      if (writable_bits(addr) != 0)
        reg_expect(7'(addr), 32'h5A5A_A5A5 & writable_bits(addr), '1, "kept through DP_RESET and AFE_RESET");
    for (int addr = 0; addr < 32; addr++)
      if (writable_bits(addr) != 0) reg_write(7'(addr), reset_value(addr));
    sweep_reset_values("after the CTRL checks");

    // Extra clocks after the last bit are ignored
    reg_write(REG_SCORE_MIN, 32'h0012_3456, 5);
    reg_read(REG_SCORE_MIN, value, 7);
    check(value == 32'h0012_3456, $sformatf("SCORE_MIN read with extra clocks gives 0x%08h", value));
    reg_write(REG_SCORE_MIN, reset_value(REG_SCORE_MIN));

    // Marker errors, ERRORS, FRAME interrupt and W1C
    queue_marker_errors();
    reg_write(REG_CTRL, CTRL_AFE_RUN);
    send_list();
    reg_expect(REG_ERRORS, 32'd2, '1, "two marker errors");
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, '1, "FRAME status after marker errors");
    expect_irq(1'b1, "FRAME status not enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT | IRQ_FRAME);
    expect_irq(1'b0, "FRAME status enabled");
    reg_write(REG_IRQ_STATUS, IRQ_REPORT | IRQ_DROP | IRQ_OVERFLOW | IRQ_BIST);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, '1, "W1C of the other bits leaves FRAME");
    expect_irq(1'b0, "FRAME still set");
    reg_write(REG_IRQ_STATUS, IRQ_FRAME);
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "W1C of FRAME");
    expect_irq(1'b1, "FRAME cleared");
    reg_write(REG_ERRORS, 32'h0000_0001);
    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS cleared by a write");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT);

    // Report FIFO, REPORT interrupt, pops and drops
    chip_reset();
    pen_begin(1'b1, 32'h0000_0011, 1'b0);
    pause_at(700);
    expect_irq(1'b0, "one report waiting");
    reg_expect(REG_STATUS, ST_REPORT_READY | ST_NOISE_VALID | ST_WINNER_VALID | (32'd1 << 12), '1,
               "STATUS with one report after a first winner");
    reg_expect(REG_IRQ_STATUS, IRQ_REPORT, '1, "REPORT status");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_expect(REG_IRQ_STATUS, IRQ_REPORT, '1, "REPORT status is not cleared by writing");
    reg_read(REG_REPORT_HI, first_high);
    check(first_high == (pen_report(0, 0, 0) >> 32),
          $sformatf("REPORT_HI of burst 0 is 0x%08h", first_high));
    reg_expect(REG_REPORT_HI, first_high, '1, "REPORT_HI read again");
    reg_expect(REG_STATUS, fifo_status(1), ST_FIFO, "REPORT_HI does not pop");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b1, "REPORT masked");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT);
    expect_irq(1'b0, "REPORT enabled again");

    resume();
    pause_at(8 * PEN_PERIOD + 700);
    reg_expect(REG_STATUS, ST_REPORT_READY | ST_REPORT_FULL | ST_NOISE_VALID | ST_TRACKING | ST_WINNER_VALID |
               (32'd8 << 12) | (32'd8 << 16), '1, "STATUS with the report FIFO full");
    reg_expect(REG_ERRORS, 32'd1 << 24, '1, "one report dropped");
    reg_expect(REG_IRQ_STATUS, IRQ_REPORT | IRQ_DROP, '1, "DROP status");
    reg_expect(REG_BURST_COUNT, 32'd8, '1, "BURST_COUNT with the FIFO full");
    for (int burst = 0; burst < 8; burst++) begin
      logic [31:0] high, low;
      reg_read(REG_REPORT_HI, high);
      reg_read(REG_REPORT_LO, low);
      collected.push_back({high, low});
      if (burst == 0) reg_expect(REG_STATUS, fifo_status(7), ST_FIFO, "REPORT_LO pops one report");
    end
    for (int burst = 0; burst < 8; burst++)
      expect_report(burst, pen_report(0, burst, 0), '1, "report FIFO keeps the oldest");
    reg_expect(REG_STATUS, 32'h0, ST_FIFO, "report FIFO empty");
    reg_expect(REG_REPORT_HI, 32'h0, '1, "REPORT_HI with the FIFO empty");
    reg_expect(REG_REPORT_LO, 32'h0, '1, "REPORT_LO with the FIFO empty");
    expect_irq(1'b1, "FIFO empty and DROP not enabled");
    reg_expect(REG_IRQ_STATUS, IRQ_DROP, '1, "DROP status stays");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT | IRQ_DROP);
    expect_irq(1'b0, "DROP enabled");
    reg_write(REG_IRQ_STATUS, IRQ_DROP);
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "W1C of DROP");
    expect_irq(1'b1, "DROP cleared");
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS cleared by a write");

    collected.delete();
    resume();
    pause_at(9 * PEN_PERIOD + 700);
    reg_expect(REG_STATUS, fifo_status(1), ST_FIFO, "one report after the drops");
    begin
      logic [31:0] high, low;
      reg_read(REG_REPORT_HI, high);
      reg_read(REG_REPORT_LO, low);
      collected.push_back({high, low});
    end
    expect_report(0, pen_report(0, 9, 0), '1, "first report after the drops");

    // Report push and REPORT_LO pop in one cycle, with two reports waiting. The
    // push comes a fixed time after the last ring word, found from irq_n with
    // the FIFO empty. The pops then sweep the cycles around it, one per burst.
    begin
      longint sent_cycle;
      int push_delay;
      int unsigned number;
      logic [31:0] high, low;
      resume();
      wait (words_sent == 10 * PEN_PERIOD + 256);
      sent_cycle = cycle;
      while (irq_n !== 1'b0 && cycle < sent_cycle + LATENCY_TIMEOUT) @(posedge osc_clk);
      push_delay = int'(cycle - sent_cycle) - 2;
      pause_at(12 * PEN_PERIOD + 700);
      reg_expect(REG_STATUS, fifo_status(3), ST_FIFO, "three reports waiting before the pop sweep");
      reg_read(REG_REPORT_HI, high);
      reg_read(REG_REPORT_LO, low);
      number = 10;
      check(high[24:16] == 9'd10, $sformatf("report of burst %0d waits first, expected burst 10", high[24:16]));
      resume();
      for (int offset = -9; offset <= 1; offset++) begin
        reg_read(REG_REPORT_HI, high);
        wait (words_sent == (number + 3) * PEN_PERIOD + 256);
        sent_cycle = cycle;
        while (cycle < sent_cycle + push_delay + offset - SPI_READ_EDGE8_CYCLES) @(posedge osc_clk);
        reg_read(REG_REPORT_LO, low);
        number++;
        check(high[24:16] == 9'(number), $sformatf("pop %0d cycles from the push takes burst %0d, expected %0d",
                                                   offset, high[24:16], number));
      end
      pause_at(23 * PEN_PERIOD + 700);
      reg_expect(REG_ERRORS, 32'h0, '1, "no report dropped in the pop sweep");
      for (int i = 0; i < 2; i++) begin
        reg_read(REG_REPORT_HI, high);
        reg_read(REG_REPORT_LO, low);
        number++;
        check(high[24:16] == 9'(number), $sformatf("report of burst %0d after the pop sweep, expected %0d",
                                                   high[24:16], number));
      end
      reg_expect(REG_STATUS, fifo_status(0), ST_FIFO, "report FIFO empty after the pop sweep");
    end

    // Test mode: the clk_half domain, and afe_conv_clk with it, runs on osc_clk
    begin
      int rises;
      test_mode = 1'b1;
      wait_cycles(4);
      rises = conv_rises;
      wait_cycles(16);
      check(conv_rises - rises == 16, $sformatf("%0d rises of afe_conv_clk in 16 cycles in test mode", conv_rises - rises));
      test_mode = 1'b0;
      chip_reset();
    end
  endtask

  // RESET CHECKS
  task automatic check_resets();
    logic [31:0] value;

    // First access after rst_n: a read that starts as rst_n rises, and a write
    // that starts in the first cycle after it
    chip_reset(0);
    reg_expect(REG_ID, ID_VALUE, '1, "read that starts as rst_n rises");
    chip_reset(1);
    reg_write(REG_SCORE_MIN, 32'h00AB_CDEF);
    reg_expect(REG_SCORE_MIN, 32'h00AB_CDEF, '1, "write that starts in the first cycle after rst_n rises");

    // Transfers cut by spi_cs_n
    spi_cut({1'b0, REG_SCORE_MIN, 32'h0011_1111, 24'h0}, 39);
    reg_expect(REG_SCORE_MIN, 32'h00AB_CDEF, '1, "write cut after 39 clocks");
    spi_cut({1'b0, REG_SCORE_MIN, 32'h0022_2222, 24'h0}, 8);
    spi_cut({1'b0, REG_HYP_ENABLE, 32'h0, 24'h0}, 20);
    spi_cut({1'b1, REG_ID, 56'h0}, 4);
    spi_cut({1'b1, REG_ID, 56'h0}, 30);
    reg_expect(REG_ID, ID_VALUE, '1, "read after cut transfers");
    reg_expect(REG_HYP_ENABLE, ALL_HYP, '1, "write cut after 20 clocks");
    spi_cut({1'b0, REG_HYP_ENABLE, 32'h3, 24'h0}, 30);
    reg_write(REG_SCORE_MIN, 32'h0033_3333);
    reg_expect(REG_SCORE_MIN, 32'h0033_3333, '1, "write after a cut transfer");
    reg_expect(REG_HYP_ENABLE, ALL_HYP, '1, "write cut after 30 clocks");

    // DP_RESET in a ring window. An early marker in the gap of burst 1 moves
    // every later marker to word 88 modulo 128 and leaves an error to keep.
    chip_reset();
    pen_begin(1'b1, 32'h0000_0011, 1'b0);
    pen_glitch_word = PEN_PERIOD + 600;
    pause_at(2 * PEN_PERIOD + 200);
    reg_expect(REG_BURST_COUNT, 32'd2, '1, "burst 2 open before DP_RESET");
    reg_expect(REG_STATUS, fifo_status(2) | ST_NOISE_VALID | ST_TRACKING | ST_WINNER_VALID | (32'd1 << 16), '1,
               "two reports waiting and burst 2 tracking before DP_RESET");
    reg_expect(REG_ERRORS, 32'd1, '1, "early marker in the gap");
    reg_write(REG_TIP_START, 32'd16);
    reg_write(REG_PROFILE_ADDR, 32'(pen_row));
    reg_write(REG_CTRL, CTRL_GO | CTRL_DP_RESET | CTRL_PROFILE_HOLD);

    // The snapshot of burst 1 holds the pen at this address, but the detector is held
    reg_expect(REG_PROFILE_DATA, 32'h0, '1, "PROFILE_DATA while DP_RESET is held");
    reg_expect(REG_PROFILE_ADDR, 32'(pen_row), '1, "PROFILE_ADDR after a PROFILE_DATA read while DP_RESET is held");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS cleared by DP_RESET, HOLD_ACTIVE low with PROFILE_HOLD set");
    reg_expect(REG_BURST_COUNT, 32'h0, '1, "BURST_COUNT cleared by DP_RESET");
    reg_expect(REG_TIP_START, 32'd16, '1, "TIP_START kept through DP_RESET");
    reg_expect(REG_ERRORS, 32'd1, '1, "ERRORS kept through DP_RESET");
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, '1, "IRQ_STATUS kept through DP_RESET, REPORT follows the FIFO");
    expect_irq(1'b1, "report FIFO emptied by DP_RESET");
    resume();
    pause_at(2 * PEN_PERIOD + 500);
    reg_write(REG_CTRL, CTRL_GO | CTRL_PROFILE_HOLD);
    reg_expect(REG_STATUS, ST_HOLD_ACTIVE, ST_FIFO | ST_NOISE_VALID | ST_HOLD_ACTIVE,
               "read in the first cycle after DP_RESET clears, HOLD_ACTIVE with PROFILE_HOLD set");
    for (int i = 0; i < 2000; i++) begin
      @(posedge osc_clk);
      if (irq_n !== 1'b1) begin
        fail("a report appeared from the burst abandoned by DP_RESET");
        break;
      end
    end
    reg_expect(REG_STATUS, ST_NOISE_VALID | ST_HOLD_ACTIVE, '1, "noise map initialised after DP_RESET");
    reg_expect(REG_PROFILE_DATA, {16'h0, PEN_MAG}, '1, "profile memory kept through DP_RESET");
    reg_write(REG_CTRL, CTRL_GO);
    reg_expect(REG_STATUS, ST_NOISE_VALID, '1, "HOLD_ACTIVE falls with PROFILE_HOLD after DP_RESET");
    reg_expect(REG_SCORE_MIN, reset_value(REG_SCORE_MIN), '1, "registers kept through DP_RESET");

    // Reception restarts at the marker of word 2648, which is counted as 0, so
    // burst 0 opens at word 2664 and burst 1 at word 3688
    reader_on = 1'b1;
    resume();
    pause_at(3 * PEN_PERIOD + 616 - 8);
    reg_expect(REG_BURST_COUNT, 32'd0, '1, "burst 0 opens 16 words after the first marker after DP_RESET");
    resume();
    pause_at(3 * PEN_PERIOD + 616 + 8);
    reg_expect(REG_BURST_COUNT, 32'd1, '1, "burst 1 opens a period after burst 0");
    resume();
    pause_at(6 * PEN_PERIOD + 700);
    for (int i = 0; i < 4; i++) expect_report(i, pen_report(0, i, 0), '1, "report after DP_RESET");
    expect_report_count(4, "bursts 0 to 3 after DP_RESET");

    // DP_RESET released while the stream runs: the first burst opens before
    // NOISE_VALID and has no winner, so the window steps by half its length.
    // Being valid, it still updates the noise of pair 0, which lowers the mean
    // and raises the threshold of hypotheses 0 and 1 wherever the pen is not.
    // Moved there, the pen is then won by hypothesis 2.
    collected.delete();
    reg_write(REG_CTRL, CTRL_GO | CTRL_DP_RESET);
    resume();
    reg_write(REG_CTRL, CTRL_GO);
    begin
      int unsigned released;
      int unsigned marker;
      released = words_sent;
      marker = PEN_PERIOD + 600 + 128 * ((released - PEN_PERIOD - 600 + 127) / 128);
      if (marker - released > 100)
        fatal($sformatf("release at word %0d is too near the marker before it", released));
      pause_at(marker + 700);
      reg_expect(REG_BURST_COUNT, 32'd0, '1, "burst 0 after a DP_RESET released in traffic");
      reg_expect(REG_TIP_START, 32'd80, '1, "acquisition step after a burst that opens before NOISE_VALID");
      reg_expect(REG_STATUS, ST_NOISE_VALID, ST_FIFO | ST_LOOP | ST_NOISE_VALID | ST_PROFILE,
                 "no winner for a burst that opens before NOISE_VALID");
      expect_report_count(0, "burst that opens before NOISE_VALID");
      pen_row = 20;
      pen_col = 100;
      resume();
      pause_at(marker + PEN_PERIOD + 80 + 256 + 600);
      expect_report(0, pen_report(2, 1, 0, 20, 100), '1,
                    "first report after a DP_RESET released in traffic, after a noise update of pair 0");
      expect_report_count(1, "bursts 0 and 1 after a DP_RESET released in traffic");
    end

    // AFE_RESET in a ring window
    chip_reset();
    pen_begin();
    pause_at(PEN_PERIOD + 180);
    reg_write(REG_CTRL, CTRL_GO | CTRL_AFE_RESET);
    resume();
    pause_at(PEN_PERIOD + 330);
    reg_write(REG_CTRL, CTRL_GO);
    reg_expect(REG_ID, ID_VALUE, '1, "read in the first cycle after AFE_RESET clears");

    // Reception restarts at the marker of word 1408, which is counted as 0
    // while burst 1 is still open, so burst 2 opens a period later at word 2432.
    resume();
    pause_at(2 * PEN_PERIOD + 384 - 8);
    reg_expect(REG_BURST_COUNT, 32'd1, '1, "no burst opens inside burst 1 or before the restarted period ends");
    resume();
    pause_at(2 * PEN_PERIOD + 384 + 8);
    reg_expect(REG_BURST_COUNT, 32'd2, '1, "burst 2 opens a period after the marker that restarts reception");
    resume();
    pause_at(5 * PEN_PERIOD + 700);
    expect_report(0, pen_report(0, 0, 0), '1, "burst before AFE_RESET");
    expect_report(1, 64'h8000_0000_0000_0000 | pen_report(0, 1, 0), MASK_IDENTITY,
                  "burst hit by AFE_RESET is flagged invalid");
    for (int i = 2; i < 6; i++) expect_report(i, pen_report(0, i, 0), '1, "burst after AFE_RESET");
    expect_report_count(6, "bursts around AFE_RESET");
    reg_expect(REG_ERRORS, 32'h0, '1, "reception restarts at a marker after AFE_RESET");
  endtask

  // BIST CHECKS
  task automatic check_bist();
    int first_duration;
    int duration;
    int rises;
    longint start;
    logic [31:0] value;

    // From the pin, idle
    chip_reset();
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail low after reset");
    pulse_bist_pin();
    reg_expect(REG_STATUS, ST_BIST_BUSY, ST_BIST, "BIST_BUSY while BIST runs");
    bist_wait(bist_sample_cycle, "BIST from the pin", first_duration);
    $display("NOTE BIST run takes %0d cycles from the edge that samples the pin", first_duration);
    check(first_duration == BIST_PIN_CYCLES,
          $sformatf("BIST from the pin: bist_done rose %0d cycles after the edge that sampled bist_start, expected %0d",
                    first_duration, BIST_PIN_CYCLES));
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT on good memories");
    reg_expect(REG_STATUS, ST_BIST_DONE, ST_BIST, "STATUS after BIST");
    reg_expect(REG_IRQ_STATUS, IRQ_BIST, '1, "BIST status");
    expect_irq(1'b1, "BIST status not enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT | IRQ_BIST);
    expect_irq(1'b0, "BIST status enabled");
    reg_write(REG_IRQ_STATUS, IRQ_BIST);
    expect_irq(1'b1, "BIST status cleared");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT);

    // From the register, with starts while busy ignored
    reg_write(REG_PROFILE_ADDR, 32'd5);
    rises = bist_done_rises;
    reg_write(REG_CTRL, CTRL_BIST_START);
    start = spi_edge_cycle;
    check(bist_done === 1'b0, "bist_done falls at a start from the register");
    reg_expect(REG_CTRL, 32'h0, '1, "BIST_START reads 0");
    reg_expect(REG_PROFILE_DATA, 32'h0, '1, "PROFILE_DATA during BIST");
    check(bist_done === 1'b0, "BIST still running after the PROFILE_DATA read");
    reg_expect(REG_PROFILE_ADDR, 32'd5, '1, "PROFILE_ADDR not incremented during BIST");
    reg_write(REG_CTRL, CTRL_BIST_START);
    pulse_bist_pin();
    bist_wait(start, "BIST from the register", duration);
    check_bist_write_length(duration, "BIST from the register, restarted while busy");
    check(bist_done_rises == rises + 1, "bist_done rose more than once");
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after the register start");
    reg_read(REG_PROFILE_DATA, value);
    reg_expect(REG_PROFILE_ADDR, 32'd6, '1, "PROFILE_ADDR increments after BIST");

    // Test mode, every memory fails
    deadline_ns += 4.0 * BIST_CYCLES * period_ns;
    reg_write(REG_IRQ_STATUS, IRQ_BIST);
    bist_in_test_mode("BIST in test mode");
    check(bist_done === 1'b1 && bist_fail === 1'b1, "bist_done and bist_fail hold after test mode");
    reg_expect(REG_BIST_RESULT, BIST_ALL_MEMORIES, '1, "BIST_RESULT after BIST in test mode");
    reg_expect(REG_STATUS, ST_BIST_DONE | ST_BIST_FAIL, ST_BIST, "STATUS after BIST in test mode");
    reg_expect(REG_IRQ_STATUS, IRQ_BIST, IRQ_BIST, "BIST interrupt after BIST in test mode");

    // Next start clears the failure
    bist_from_pin("BIST after test mode", duration);
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after test mode");
    reg_expect(REG_STATUS, ST_BIST_DONE, ST_BIST, "STATUS after BIST after test mode");

    // Reset clears the failure
    bist_in_test_mode("second BIST in test mode");
    chip_reset();
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail low after reset");
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after reset");
    reg_expect(REG_STATUS, 32'h0, ST_BIST, "STATUS after reset");

    // The noise map takes the current NOISE_INIT again after BIST. A mean of
    // 12000 keeps the pen's score under SCORE_MIN, so no burst wins afterwards.
    chip_reset();
    reg_write(REG_NOISE_INIT, {16'd12000, 16'd0});
    reg_write(REG_SCORE_MIN, 32'd16000);
    pen_begin();
    pause_at(2 * PEN_PERIOD + 700);
    for (int i = 0; i < 3; i++) expect_report(i, pen_report(0, i, 0), '1, "burst before BIST");
    expect_report_count(3, "bursts before BIST");
    collected.delete();
    bist_from_pin("BIST between bursts", duration);
    resume();
    pause_at(5 * PEN_PERIOD + 128 + 700);
    expect_report_count(0, "bursts after BIST with a high NOISE_INIT mean");
    reg_expect(REG_BURST_COUNT, 32'd5, '1, "three bursts after BIST");
    reg_expect(REG_TIP_START, 32'd192, '1, "acquisition steps after BIST");

    // In a tip window: the bursts it overlaps have no winner
    reg_write(REG_NOISE_INIT, reset_value(REG_NOISE_INIT));
    reg_write(REG_SCORE_MIN, reset_value(REG_SCORE_MIN));
    resume();
    pause_at(6 * PEN_PERIOD + 192 + 60);
    resume();
    reg_write(REG_CTRL, CTRL_GO | CTRL_BIST_START);
    start = spi_edge_cycle;
    bist_wait(start, "BIST in traffic", duration);
    check_bist_write_length(duration, "BIST from the register in traffic");
    word_gate = words_sent;
    reg_read(REG_BURST_COUNT, value);
    resume();
    wait_words(words_sent + 4 * PEN_PERIOD);
    pause_at(words_sent + 700);
    if (collected.size() < 2)
      fail($sformatf("%0d reports after BIST in traffic, expected at least 2", collected.size()));
    foreach (collected[i]) begin
      expect_report(i, pen_report(0, 0, 0), ~(64'h1FF << 48), "report after BIST in traffic");
      if (collected[i][56:48] <= value[8:0])
        fail($sformatf("burst %0d overlapped BIST (last burst before its end %0d) and has a report",
                       collected[i][56:48], value[8:0]));
    end
  endtask

  // FRAME ERROR CHECKS
  task automatic check_frame_errors();
    logic [31:0] value;

    chip_reset();
    reg_write(REG_CTRL, CTRL_AFE_RUN);
    queue_marker_errors();
    send_list();
    reg_expect(REG_ERRORS, 32'd2, '1, "two marker errors");
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, '1, "FRAME status");
    reg_write(REG_IRQ_STATUS, IRQ_FRAME);
    reg_write(REG_ERRORS, 32'h0);

    // FRAME saturates
    list_words.push_back(16'hC000);
    repeat (4200) begin
      list_words.push_back(16'h8000);
      list_words.push_back(16'hC000);
    end
    send_list();
    reg_expect(REG_ERRORS, 32'h0000_0FFF, '1, "FRAME count saturates");
    reg_write(REG_ERRORS, 32'h0);

    // FIFO overflow at twice the word rate
    repeat (64) list_words.push_back(16'h8000);
    send_list(1'b1);
    reg_read(REG_ERRORS, value);
    check(value[23:12] >= 16 && value[23:12] <= 40 && value[11:0] == 0 && value[31:24] == 0,
          $sformatf("ERRORS after 64 words at twice the rate is 0x%08h", value));
    reg_expect(REG_IRQ_STATUS, IRQ_OVERFLOW, IRQ_OVERFLOW, "OVERFLOW status");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW);
    expect_irq(1'b0, "OVERFLOW enabled");
    reg_write(REG_IRQ_STATUS, IRQ_OVERFLOW | IRQ_FRAME);
    expect_irq(1'b1, "OVERFLOW cleared");
    reg_write(REG_IRQ_ENABLE, IRQ_REPORT);

    // OVERFLOW saturates
    repeat (9000) list_words.push_back(16'h8000);
    send_list(1'b1);
    reg_expect(REG_ERRORS, 32'h00FF_F000, 32'h00FF_F000, "OVERFLOW count saturates");
    reg_write(REG_ERRORS, 32'h0);
    reg_expect(REG_ERRORS, 32'h0, '1, "ERRORS cleared");

    // Early marker inside a tip window
    chip_reset();
    pen_begin();
    pen_glitch_word = PEN_PERIOD + 60;
    pause_at(3 * PEN_PERIOD + 700);
    expect_report(0, pen_report(0, 0, 0), '1, "burst before the early marker");
    // With one-frame windows the restart leaves some electrodes unwritten in
    // this burst, so only the flag and the number are defined.
    expect_report(1, 64'h8000_0000_0000_0000 | pen_report(0, 1, 0), 64'hA1FF_0000_0000_0000,
                  "burst with an early marker in its tip window");
    if (collected.size() > 2)
      expect_report(2, pen_report(0, 2, 0) | (64'(collected[1][59:57] != 3'd0) << 62), '1,
                    "burst after the early marker, HOP from the flagged burst's winner");
    expect_report(3, pen_report(0, 3, 0), '1, "burst after the early marker");
    expect_report_count(4, "bursts around the early marker");
    reg_expect(REG_ERRORS, 32'd1, '1, "one early marker");
  endtask

  // MODE CHECKS
  task automatic check_modes();
    chip_reset();
    pen_begin();
    pause_at(2 * PEN_PERIOD + 60);
    reg_write(REG_CTRL, CTRL_GO | CTRL_LOCKED | (32'd3 << 8));
    resume();
    pause_at(4 * PEN_PERIOD + 60);
    reg_write(REG_HYP_ENABLE, 32'h04);
    reg_write(REG_CTRL, CTRL_GO);
    resume();
    pause_at(7 * PEN_PERIOD + 60);
    reg_write(REG_HYP_ENABLE, 32'h00);
    resume();
    pause_at(9 * PEN_PERIOD + 64 + 700);
    expect_report(0, pen_report(0, 0, 0), '1, "search");
    expect_report(1, pen_report(0, 1, 0), '1, "search");
    expect_report(2, pen_report(0, 2, 0), '1, "locked mode written in the tip window");
    expect_report(3, 64'h4000_0000_0000_0000 | pen_report(3, 3, 1), '1, "locked on hypothesis 3");
    expect_report(4, pen_report(3, 4, 1), '1, "locked, search written in the tip window");
    expect_report(5, 64'h4000_0000_0000_0000 | pen_report(2, 5, 0), '1, "search on hypothesis 2 alone");
    expect_report(6, pen_report(2, 6, 0), '1, "search on hypothesis 2 alone");
    expect_report(7, pen_report(2, 7, 0), '1, "HYP_ENABLE cleared in the tip window");
    expect_report_count(8, "bursts 0 to 9");
    reg_expect(REG_BURST_COUNT, 32'd9, '1, "bursts without an enabled hypothesis");
    reg_expect(REG_TIP_START, 32'd128, '1, "acquisition with no hypothesis enabled");
    reg_expect(REG_STATUS, 32'h0, ST_LOOP, "no winner, WINNER reads 0");
    reg_write(REG_CTRL, CTRL_GO | CTRL_LOCKED | (32'd1 << 8));
    resume();
    pause_at(10 * PEN_PERIOD + 128 + 700);
    expect_report(8, pen_report(1, 10, 1), '1, "locked mode ignores HYP_ENABLE, no HOP after no winner");
    expect_report_count(9, "locked on hypothesis 1");
    reg_expect(REG_STATUS, ST_WINNER_VALID | (32'd1 << 8), ST_LOOP, "winner 1");
    reg_expect(REG_TIP_START, 32'd128, '1, "first winner leaves TIP_START");
  endtask

  // PROFILE CHECKS
  task automatic check_profile();
    chip_reset();
    pen_begin();
    pause_at(700);
    reg_expect(REG_STATUS, 32'h0, ST_PROFILE, "snapshot of burst 0");
    profile_expect(8, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "tip row");
    profile_expect(66, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "tip column");
    profile_expect(136, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "ring row");
    profile_expect(194, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "ring column");
    profile_expect(253, '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0}, "wrap from 255 to 0");

    // Hold set between snapshots, pen moved
    reg_write(REG_CTRL, CTRL_GO | CTRL_PROFILE_HOLD);
    reg_expect(REG_STATUS, ST_HOLD_ACTIVE, ST_PROFILE, "hold between snapshots");
    pen_row = 20;
    pen_col = 100;
    resume();
    pause_at(2 * PEN_PERIOD + 700);
    reg_expect(REG_STATUS, ST_HOLD_ACTIVE, ST_PROFILE, "no snapshot while held");
    profile_expect(8, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "held tip row");
    profile_expect(18, '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0}, "held tip row");
    reg_write(REG_CTRL, CTRL_GO);
    reg_expect(REG_STATUS, 32'h0, ST_PROFILE, "hold released at once");
    resume();
    pause_at(3 * PEN_PERIOD + 700);
    reg_expect(REG_STATUS, 32'd3 << 16, ST_PROFILE, "snapshot of burst 3");
    profile_expect(8, '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0}, "moved tip row");
    profile_expect(18, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "moved tip row");
    profile_expect(226, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "moved ring column");

    // Hold set while a snapshot is half written
    resume();
    pause_at(4 * PEN_PERIOD + 200);
    reg_write(REG_CTRL, CTRL_GO | CTRL_PROFILE_HOLD);
    reg_expect(REG_STATUS, 32'd3 << 16, ST_PROFILE, "hold waits for the snapshot begun");
    resume();
    pause_at(5 * PEN_PERIOD + 700);
    reg_expect(REG_STATUS, ST_HOLD_ACTIVE | (32'd4 << 16), ST_PROFILE, "hold after the snapshot of burst 4");

    // Burst 0 updated the noise of pair 0 at the new electrodes, which raised
    // the thresholds of hypotheses 0 and 1 there, so hypothesis 2 wins from burst 1.
    expect_report(0, pen_report(0, 0, 0), '1, "pen at electrodes 10 and 68");
    expect_report(1, 64'h4000_0000_0000_0000 | pen_report(2, 1, 0, 20, 100), '1, "pen moved to electrodes 20 and 100");
    for (int i = 2; i < 6; i++) expect_report(i, pen_report(2, i, 0, 20, 100), '1, "pen at electrodes 20 and 100");
    expect_report_count(6, "bursts 0 to 5");

    // Hold released and the pen moved to electrodes 30 and 90. A PROFILE_DATA
    // read of the tip half lands in the ring pass of burst 6, so it meets a
    // ring snapshot write, which must still land.
    reg_write(REG_CTRL, CTRL_GO);
    reg_write(REG_PROFILE_ADDR, 32'd30);
    pen_row = 30;
    pen_col = 90;
    resume();
    wait (words_sent == 6 * PEN_PERIOD + 256);
    wait_cycles(PROFILE_READ_DELAY);
    reg_expect(REG_PROFILE_DATA, {16'h0, PEN_MAG}, '1, "tip half read during the ring pass");
    pause_at(6 * PEN_PERIOD + 700);
    reg_expect(REG_STATUS, 32'd6 << 16, ST_PROFILE, "snapshot of burst 6");
    profile_expect(156, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "ring row after a read in the ring pass");
    profile_expect(216, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, "ring column after a read in the ring pass");
    profile_expect(146, '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0}, "old ring row after a read in the ring pass");
    profile_expect(226, '{16'd0, 16'd0, 16'd0, 16'd0, 16'd0}, "old ring column after a read in the ring pass");

    // Windows that open on the pen's row electrode, locked to each hypothesis
    // in turn. The opening sample mixes at phase 0, so it adds a full PEN_LEVEL.
    reg_write(REG_TIP_START, 32'd30);
    for (int h = 0; h < NUM_HYP; h++) begin
      reg_write(REG_CTRL, CTRL_GO | CTRL_LOCKED | (32'(h) << 8));
      resume();
      pause_at((7 + h) * PEN_PERIOD + 30 + 700);
      reg_expect(REG_STATUS, ST_WINNER_VALID | (32'(h) << 8) | (32'(7 + h) << 16), ST_WINNER_VALID | ST_WINNER | ST_PROFILE,
                 "window opens on the pen");
      profile_expect(28, '{16'd0, 16'd0, PEN_MAG, 16'd0, 16'd0}, $sformatf("opening electrode, hypothesis %0d", h));
    end

    // Pen on a row alone: the column axis is flat, so den is 0 and both column
    // positions are 0.
    reg_write(REG_CTRL, CTRL_GO);
    pen_col = 200;
    collected.delete();
    resume();
    pause_at(11 * PEN_PERIOD + 30 + 700);
    expect_report(0, pen_report(0, 11, 0, 30, FIRST_COLUMN), 64'h01FF_FFFF_FFFF_FFFF, "flat column axis");
    expect_report_count(1, "burst 11");
  endtask

  // ACQUISITION CHECKS
  task automatic check_acquire();
    chip_reset();
    pen_begin(1'b0);
    for (int burst = 0; burst < 3; burst++) begin
      pause_at(burst * PEN_PERIOD + burst * 64 + 700);
      reg_expect(REG_BURST_COUNT, burst, '1, "acquisition burst");
      reg_expect(REG_TIP_START, 64 * (burst + 1), '1, "acquisition step of half a window");
      reg_expect(REG_STATUS, 32'h0, ST_LOOP, "no winner in acquisition");
      resume();
    end
    word_gate = words_sent;
    expect_report_count(0, "acquisition with no pen");

    // One tracking step: the second tip frame carries half the level, so
    // err = 42, the integrator 336 and the correction 11 samples.
    chip_reset();
    pen_begin(1'b1, 32'h0000_0012);
    pen_split = 1'b1;
    pen_level_late = PEN_LEVEL / 2;
    pause_at(700);
    reg_expect(REG_LOOP_STATE, 32'h0, '1, "first winner leaves the loop");
    reg_expect(REG_TIP_START, 32'h0, '1, "first winner leaves TIP_START");
    reg_expect(REG_STATUS, ST_WINNER_VALID, ST_LOOP, "first winner is not tracking");
    resume();
    pause_at(PEN_PERIOD + 700);
    reg_expect(REG_LOOP_STATE, 32'h0001_502A, '1, "loop state after one tracking step");
    reg_expect(REG_TIP_START, 32'd1013, '1, "TIP_START after one tracking step");
    reg_expect(REG_STATUS, ST_TRACKING | ST_WINNER_VALID, ST_LOOP, "tracking winner 0");
    expect_report(0, pen_report(0, 0, 0), '1, "tracking");
    expect_report(1, pen_report(0, 1, 0), '1, "tracking");
    expect_report_count(2, "tracking");
  endtask

  // INTEGRATOR CLAMP
  task automatic clamp_expect(input int burst, input logic [23:0] integrator, input string what);
    int unsigned tip_start;
    tip_start = ((-CLAMP_STEP * burst) % CLAMP_PERIOD + CLAMP_PERIOD) % CLAMP_PERIOD;
    reg_expect(REG_LOOP_STATE, {integrator, 8'(CLAMP_ERROR)}, '1, what);
    reg_expect(REG_TIP_START, tip_start, '1, {what, ": TIP_START"});
    reg_expect(REG_STATUS, ST_TRACKING | ST_WINNER_VALID, ST_LOOP, {what, ": tracking winner 0"});
  endtask

  // Burst 0 opens at word 0 and burst 1 a period later; from then on each
  // tracking step moves the next window CLAMP_STEP words earlier.
  function automatic int unsigned clamp_ring_end(input int burst);
    if (burst == 0) return 3 * 128 - 1;
    return CLAMP_PERIOD + (burst - 1) * (CLAMP_PERIOD - CLAMP_STEP) + 3 * 128 - 1;
  endfunction

  task automatic check_windows();
    deadline_ns += 3.0 * period_ns * clamp_ring_end(CLAMP_BURSTS + 1);
    chip_reset();
    reg_write(REG_LOOP_GAIN, 32'h0000_FFFF);
    pen_begin(1'b1, 32'h0000_0012, 1'b0, CLAMP_PERIOD);
    pen_early_only = 1'b1;
    pen_step = CLAMP_STEP;

    pause_at(clamp_ring_end(1) + 8);
    clamp_expect(1, 24'(CLAMP_GAIN_STEP), "integrator after the first tracking step");
    resume();
    pause_at(clamp_ring_end(CLAMP_BURSTS - 1) + 8);
    clamp_expect(CLAMP_BURSTS - 1, 24'((CLAMP_BURSTS - 1) * CLAMP_GAIN_STEP), "integrator one step below its clamp");
    resume();
    pause_at(clamp_ring_end(CLAMP_BURSTS) + 8);
    clamp_expect(CLAMP_BURSTS, INTEGRATOR_MAX, "integrator clamped at 2^23 - 1");
    resume();
    pause_at(clamp_ring_end(CLAMP_BURSTS + 1) + 8);
    clamp_expect(CLAMP_BURSTS + 1, INTEGRATOR_MAX, "integrator stays at its clamp");
    word_gate = words_sent;
  endtask

  // MAIN SEQUENCE
  initial begin
    bit vectors_ok;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "workload", "locked", "idle", "resets", "host", "frame_errors", "modes", "profile", "bist", "acquire",
      "windows", "afe_stopped": ;
      default: fatal($sformatf("unknown run '%s'", test_name));
    endcase

    vectors_ok = load_vectors();
    deadline_ns = 6.0e6 + 40.0 * stream_count + 30.0e3 * event_count + 400.0e3 * bist_events +
                  12.0e3 * report_count;

    wait_cycles(4);
    chip_reset();
    if (vectors_ok) play_vectors();
    else fail("vector part skipped");

    case (test_name)
      "host": check_host();
      "resets": check_resets();
      "bist": check_bist();
      "frame_errors": check_frame_errors();
      "modes": check_modes();
      "profile": check_profile();
      "acquire": check_acquire();
      "windows": check_windows();
      default: ;
    endcase

    if (failures == 0) begin
      $display("NOTE run %s ends at %0.1f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
