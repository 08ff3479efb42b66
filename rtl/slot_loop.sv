// Burst timer, window tags and the early-late loop that places the tip window.
module slot_loop #(
  parameter int NUM_HYP = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_reg_n,
  input  logic                     cfg_run,
  input  logic                     cfg_locked,
  input  logic [2:0]               cfg_lock_hyp,
  input  logic [NUM_HYP-1:0]       cfg_hyp_enable,
  input  logic [15:0]              cfg_burst_period,
  input  logic                     cfg_tip_start_wr,
  input  logic [15:0]              cfg_tip_start,
  input  logic [3:0]               cfg_tip_frames,
  input  logic [3:0]               cfg_ring_frames,
  input  logic [15:0]              cfg_ring_offset,
  input  logic [7:0]               cfg_kp,
  input  logic [7:0]               cfg_ki,
  input  logic                     smp_valid,
  input  logic [6:0]               smp_elec,
  input  logic                     smp_restart,
  input  logic                     err_frame,
  input  logic                     err_overflow,
  input  logic                     afe_reset,
  input  logic                     bist_busy,
  output logic                     tag_tip,
  output logic                     tag_ring,
  output logic                     tag_first,
  output logic                     tag_bank,
  output logic                     tag_burst_start,
  output logic                     tag_tip_last,
  output logic                     tag_ring_last,
  input  logic [NUM_HYP-1:0][15:0] prod_i,
  input  logic [NUM_HYP-1:0][15:0] prod_q,
  input  logic                     win_strobe,
  input  logic                     win_valid,
  input  logic [2:0]               win_hyp,
  input  logic                     peak_strobe,
  input  logic [6:0]               tip_peak_elec,
  output logic [8:0]               burst_number,
  output logic [NUM_HYP-1:0]       burst_hyp_en,
  output logic                     burst_locked,
  output logic                     burst_invalid,
  output logic                     burst_active,
  output logic [15:0]              tip_start,
  output logic [7:0]               loop_error,
  output logic [23:0]              loop_integ,
  output logic                     tracking
);

  localparam logic [1:0] WINDOW_IDLE = 2'd0;
  localparam logic [1:0] WINDOW_TIP  = 2'd1;
  localparam logic [1:0] WINDOW_GAP  = 2'd2;
  localparam logic [1:0] WINDOW_RING = 2'd3;

  localparam logic [4:0] ERR_IDLE     = 5'd0;
  localparam logic [4:0] ERR_ABS_EI   = 5'd1;
  localparam logic [4:0] ERR_ABS_EQ   = 5'd2;
  localparam logic [4:0] ERR_ABS_LI   = 5'd3;
  localparam logic [4:0] ERR_ABS_LQ   = 5'd4;
  localparam logic [4:0] ERR_SORT_E   = 5'd5;
  localparam logic [4:0] ERR_SORT_L   = 5'd6;
  localparam logic [4:0] ERR_MAG_E    = 5'd7;
  localparam logic [4:0] ERR_MAG_L    = 5'd8;
  localparam logic [4:0] ERR_SUM      = 5'd9;
  localparam logic [4:0] ERR_DIFF     = 5'd10;
  localparam logic [4:0] ERR_ABS_DIFF = 5'd11;
  localparam logic [4:0] ERR_DIVIDE   = 5'd12;
  localparam logic [4:0] ERR_DONE     = 5'd20;

  localparam logic [2:0] A_ZERO      = 3'd0;
  localparam logic [2:0] A_EARLY_I   = 3'd1;
  localparam logic [2:0] A_EARLY_Q   = 3'd2;
  localparam logic [2:0] A_LATE_I    = 3'd3;
  localparam logic [2:0] A_LATE_Q    = 3'd4;
  localparam logic [2:0] A_REMAINDER = 3'd5;
  localparam logic [2:0] A_DOUBLED   = 3'd6;

  localparam logic [3:0] B_ZERO         = 4'd0;
  localparam logic [3:0] B_SAMPLE_I     = 4'd1;
  localparam logic [3:0] B_SAMPLE_Q     = 4'd2;
  localparam logic [3:0] B_EARLY_Q      = 4'd3;
  localparam logic [3:0] B_LATE_I       = 4'd4;
  localparam logic [3:0] B_LATE_Q       = 4'd5;
  localparam logic [3:0] B_HALF_EARLY_I = 4'd6;
  localparam logic [3:0] B_HALF_EARLY_Q = 4'd7;
  localparam logic [3:0] B_HALF_LATE_I  = 4'd8;
  localparam logic [3:0] B_HALF_LATE_Q  = 4'd9;
  localparam logic [3:0] B_DIVISOR      = 4'd10;

  localparam logic [3:0] LOOP_IDLE  = 4'd0;
  localparam logic [3:0] LOOP_KI    = 4'd1;
  localparam logic [3:0] LOOP_INTEG = 4'd2;
  localparam logic [3:0] LOOP_KP    = 4'd3;
  localparam logic [3:0] LOOP_CLAMP = 4'd4;
  localparam logic [3:0] LOOP_START = 4'd5;
  localparam logic [3:0] LOOP_RAISE = 4'd6;
  localparam logic [3:0] LOOP_LOWER = 4'd7;
  localparam logic [3:0] LOOP_FIX   = 4'd8;
  localparam logic [3:0] LOOP_WRITE = 4'd9;

  // BURST TIMER
  logic [15:0] timer;
  logic [16:0] timer_inc;
  logic        timer_wrap;
  logic        timer_stop;

  assign timer_inc  = {1'b0, timer} + 17'd1;
  assign timer_wrap = timer_inc >= {1'b0, cfg_burst_period};
  assign timer_stop = !cfg_run || afe_reset;

  // A stopped timer is cleared once and then left alone, so that its clock gate stays shut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (timer_stop) begin
      if (timer != '0) begin
        timer <= '0;
      end
    end else if (smp_valid && timer_wrap) begin
      timer <= '0;
    end else if (smp_valid) begin
      timer <= timer_inc[15:0];
    end
  end

  // WINDOW SEQUENCER
  logic [1:0]  window;
  logic [15:0] position;      // index of the next sample in the window or gap, zero when idle
  logic [15:0] position_inc;
  logic        tip_open;
  logic        in_tip;
  logic        in_ring;
  logic        in_window;
  logic        frame_end;
  logic        tip_last;
  logic        gap_last;
  logic        ring_last;

  assign position_inc = position + 16'd1;
  assign tip_open     = smp_valid & cfg_run & (window == WINDOW_IDLE) & (timer == tip_start);
  assign in_tip       = tip_open | (window == WINDOW_TIP);
  assign in_ring      = window == WINDOW_RING;
  assign in_window    = in_tip | in_ring;
  assign frame_end    = &position[6:0];
  assign tip_last     = in_tip & frame_end & (position[10:7] == cfg_tip_frames - 4'd1);
  assign ring_last    = in_ring & frame_end & (position[10:7] == cfg_ring_frames - 4'd1);
  assign gap_last     = (window == WINDOW_GAP) & (position_inc == cfg_ring_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= WINDOW_IDLE;
    end else if (tip_open) begin
      window <= WINDOW_TIP;
    end else if (smp_valid && tip_last) begin
      window <= (cfg_ring_offset == '0) ? WINDOW_RING : WINDOW_GAP;
    end else if (smp_valid && gap_last) begin
      window <= WINDOW_RING;
    end else if (smp_valid && ring_last) begin
      window <= WINDOW_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (smp_valid && (tip_last || gap_last || ring_last)) begin
      position <= '0;
    end else if (smp_valid && (in_tip || window != WINDOW_IDLE)) begin
      position <= position_inc;
    end
  end

  // FIRST PASS OF A WINDOW
  logic       first_active;   // the next window sample is one of the first 128
  logic [6:0] first_count;
  logic       sample_first;
  logic       first_restart;

  assign sample_first  = in_window & (tip_open | first_active);
  assign first_restart = tip_open | (smp_valid & in_window & first_active & smp_restart);

  // The tip's last sample arms the ring's first pass even when it carries a restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_active <= 1'b0;
      first_count  <= '0;
    end else if (smp_valid && tip_last) begin
      first_active <= 1'b1;
      first_count  <= '0;
    end else if (first_restart) begin
      first_active <= 1'b1;
      first_count  <= 7'd1;
    end else if (smp_valid && in_window && first_active) begin
      first_active <= first_count != 7'd127;
      first_count  <= first_count + 7'd1;
    end
  end

  // SAMPLE TAGS
  // Tags and the early, late and end pipes hold only single-sample pulses. They are loaded
  // while a sample arrives or a pulse is still on its way, and hold zeros otherwise.
  logic early_pipe_on;
  logic late_pipe_on;
  logic end_pipe_on;
  logic sample_pipe_on;

  assign sample_pipe_on = smp_valid | tag_tip | tag_ring | early_pipe_on | late_pipe_on | end_pipe_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_tip         <= 1'b0;
      tag_ring        <= 1'b0;
      tag_first       <= 1'b0;
      tag_burst_start <= 1'b0;
      tag_tip_last    <= 1'b0;
      tag_ring_last   <= 1'b0;
    end else if (sample_pipe_on) begin
      tag_tip         <= smp_valid & in_tip;
      tag_ring        <= smp_valid & in_ring;
      tag_first       <= smp_valid & sample_first;
      tag_burst_start <= tip_open;
      tag_tip_last    <= smp_valid & tip_last;
      tag_ring_last   <= smp_valid & ring_last;
    end
  end

  // Bank is the parity of the burst number, both starting at zero.
  assign tag_bank = burst_number[0];

  // BURST STATE
  logic               burst_seen;
  logic [NUM_HYP-1:0] lock_mask;
  logic               burst_error;

  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      lock_mask[h] = cfg_lock_hyp == 3'(h);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_seen   <= 1'b0;
      burst_number <= '0;
      burst_hyp_en <= '0;
      burst_locked <= 1'b0;
    end else if (tip_open) begin
      burst_seen   <= 1'b1;
      burst_number <= burst_number + {8'd0, burst_seen};
      burst_hyp_en <= cfg_locked ? lock_mask : cfg_hyp_enable;
      burst_locked <= cfg_locked;
    end
  end

  assign burst_error = err_frame | err_overflow | afe_reset | bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_invalid <= 1'b0;
    end else if (tip_open) begin
      burst_invalid <= burst_error;
    end else if (window != WINDOW_IDLE && burst_error) begin
      burst_invalid <= 1'b1;
    end
  end

  // Falls only after the last ring tag, because the broadcast still needs the edge that registers it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (tip_open) begin
      burst_active <= 1'b1;
    end else if (tag_ring_last) begin
      burst_active <= 1'b0;
    end
  end

  // TRACKED HYPOTHESIS AND ELECTRODE
  logic       track_valid;
  logic [2:0] track_hyp;
  logic [6:0] track_elec;
  logic       track_now;

  assign track_now = win_valid & track_valid & (win_hyp == track_hyp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_hyp   <= '0;
    end else if (win_strobe) begin
      track_valid <= win_valid;
      track_hyp   <= win_hyp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_elec <= '0;
    end else if (peak_strobe) begin
      track_elec <= tip_peak_elec;
    end
  end

  // EARLY AND LATE SELECTION
  logic [3:0] half_frames;
  logic [3:0] late_frame;
  logic       track_sample;
  logic       early_hit;
  logic       late_hit;
  logic [4:0] early_pipe;
  logic [4:0] late_pipe;
  logic [6:0] end_pipe;

  assign half_frames  = {1'b0, cfg_tip_frames[3:1]};
  assign late_frame   = cfg_tip_frames - half_frames;
  assign track_sample = smp_valid & in_tip & track_valid & (smp_elec == track_elec);
  assign early_hit    = track_sample & (position[10:7] < half_frames);
  assign late_hit     = track_sample & (position[10:7] >= late_frame);
  assign early_pipe_on = |early_pipe;
  assign late_pipe_on  = |late_pipe;
  assign end_pipe_on   = |end_pipe;

  // Products of the sample of cycle t are held by the lane in cycle t+5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_pipe <= '0;
      late_pipe  <= '0;
      end_pipe   <= '0;
    end else if (sample_pipe_on) begin
      early_pipe <= {early_pipe[3:0], early_hit};
      late_pipe  <= {late_pipe[3:0], late_hit};
      end_pipe   <= {end_pipe[5:0], smp_valid & tip_last};
    end
  end

  // PRODUCT CAPTURE
  logic [15:0] lane_i;
  logic [15:0] lane_q;
  logic        lane_on;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        add_i;
  logic        add_q;
  logic        add_late;

  always_comb begin
    lane_i  = '0;
    lane_q  = '0;
    lane_on = 1'b0;
    for (int h = 0; h < NUM_HYP; h++) begin
      if (track_hyp == 3'(h)) begin
        lane_i  = prod_i[h];
        lane_q  = prod_q[h];
        lane_on = burst_hyp_en[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_pipe[4] || late_pipe[4]) begin
      sample_i <= lane_i;
      sample_q <= lane_q;
    end
  end

  // Products of a lane that was off in this burst are stale and are not added.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_late <= 1'b0;
    end else begin
      add_late <= add_i ? add_late : late_pipe[4];
    end
  end

  // ERROR SEQUENCE
  logic [4:0] err_step;
  logic [4:0] err_next;
  logic       dividing;
  logic       early_swap;     // |EQ| > |EI|
  logic       late_swap;      // |LQ| > |LI|

  // Starts once the last tip sample of lane w has been added.
  always_comb begin
    if (end_pipe[6]) begin
      err_next = ERR_ABS_EI;
    end else if (err_step == ERR_DONE) begin
      err_next = ERR_IDLE;
    end else if (err_step != ERR_IDLE) begin
      err_next = err_step + 5'd1;
    end else begin
      err_next = ERR_IDLE;
    end
  end

  // ADDER CONTROL REGISTERS
  // The step, the add flags and the operand selects are all zero between bursts. They are
  // loaded while an add or an error step is due now or next.
  logic add_i_next;
  logic alu_on;

  assign add_i_next = (early_pipe[4] | late_pipe[4]) & lane_on;
  assign alu_on     = add_i_next | add_i | add_q | (err_next != ERR_IDLE) | (err_step != ERR_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_step <= ERR_IDLE;
      add_i    <= 1'b0;
      add_q    <= 1'b0;
    end else if (alu_on) begin
      err_step <= err_next;
      add_i    <= add_i_next;
      add_q    <= add_i;
    end
  end

  assign dividing = err_step >= ERR_DIVIDE && err_step != ERR_DONE;

  // SUM AND ERROR ADDER
  // Sums, magnitudes and the divider take turns on one adder, one step per cycle. Operand
  // selects are decoded a cycle ahead, when every operand they look at is already final.
  logic [23:0] early_i;
  logic [23:0] early_q;
  logic [23:0] late_i;
  logic [23:0] late_q;
  logic [24:0] divisor;
  logic [25:0] remainder;
  logic [7:0]  quotient;
  logic        err_negative;
  logic [2:0]  a_next;
  logic [3:0]  b_next;
  logic        negate_a_next;
  logic        negate_b_next;
  logic [3:0]  a_control;     // {negate, select}
  logic [4:0]  b_control;     // {negate, select}
  logic [2:0]  a_select;
  logic [3:0]  b_select;
  logic        negate_a;
  logic        negate_b;
  logic [25:0] alu_a;
  logic [25:0] alu_b;
  logic [25:0] alu_sum;

  always_comb begin
    a_next        = A_ZERO;
    b_next        = B_ZERO;
    negate_a_next = 1'b0;
    negate_b_next = 1'b0;
    if (add_i_next) begin
      a_next = late_pipe[4] ? A_LATE_I : A_EARLY_I;
      b_next = B_SAMPLE_I;
    end else if (add_i) begin
      a_next = add_late ? A_LATE_Q : A_EARLY_Q;
      b_next = B_SAMPLE_Q;
    end else if (err_next >= ERR_DIVIDE && err_next != ERR_DONE) begin
      a_next        = (err_next == ERR_DIVIDE) ? A_REMAINDER : A_DOUBLED;
      b_next        = B_DIVISOR;
      negate_b_next = (err_next == ERR_DIVIDE) | ~alu_sum[25];
    end else begin
      case (err_next)
        ERR_ABS_EI: begin
          a_next        = A_EARLY_I;
          negate_a_next = early_i[23];
        end
        ERR_ABS_EQ: begin
          a_next        = A_EARLY_Q;
          negate_a_next = early_q[23];
        end
        ERR_ABS_LI: begin
          a_next        = A_LATE_I;
          negate_a_next = late_i[23];
        end
        ERR_ABS_LQ: begin
          a_next        = A_LATE_Q;
          negate_a_next = late_q[23];
        end
        ERR_SORT_E: begin
          a_next        = A_EARLY_I;
          b_next        = B_EARLY_Q;
          negate_b_next = 1'b1;
        end
        ERR_SORT_L: begin
          a_next        = A_LATE_I;
          b_next        = B_LATE_Q;
          negate_b_next = 1'b1;
        end
        ERR_MAG_E: begin
          a_next = early_swap ? A_EARLY_Q : A_EARLY_I;
          b_next = early_swap ? B_HALF_EARLY_I : B_HALF_EARLY_Q;
        end
        ERR_MAG_L: begin
          a_next = late_swap ? A_LATE_Q : A_LATE_I;
          b_next = late_swap ? B_HALF_LATE_I : B_HALF_LATE_Q;
        end
        ERR_SUM: begin
          a_next = A_EARLY_I;
          b_next = B_LATE_I;
        end
        ERR_DIFF: begin
          a_next        = A_EARLY_I;
          b_next        = B_LATE_I;
          negate_b_next = 1'b1;
        end
        ERR_ABS_DIFF: begin
          a_next        = A_REMAINDER;
          negate_a_next = alu_sum[25];
        end
        default: begin
          a_next = A_ZERO;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_control <= {1'b0, A_ZERO};
      b_control <= {1'b0, B_ZERO};
    end else if (alu_on) begin
      a_control <= {negate_a_next, a_next};
      b_control <= {negate_b_next, b_next};
    end
  end

  // Each select shares a register with its negate flag. Alone it would be re-encoded as a
  // state machine, which folds the load enable into the next-state logic.
  assign a_select = a_control[2:0];
  assign negate_a = a_control[3];
  assign b_select = b_control[3:0];
  assign negate_b = b_control[4];

  always_comb begin
    case (a_select)
      A_EARLY_I:   alu_a = {2'b00, early_i};
      A_EARLY_Q:   alu_a = {2'b00, early_q};
      A_LATE_I:    alu_a = {2'b00, late_i};
      A_LATE_Q:    alu_a = {2'b00, late_q};
      A_REMAINDER: alu_a = remainder;
      A_DOUBLED:   alu_a = {remainder[24:0], 1'b0};
      default:     alu_a = '0;
    endcase
  end

  always_comb begin
    case (b_select)
      B_SAMPLE_I:     alu_b = {{10{sample_i[15]}}, sample_i};
      B_SAMPLE_Q:     alu_b = {{10{sample_q[15]}}, sample_q};
      B_EARLY_Q:      alu_b = {2'b00, early_q};
      B_LATE_I:       alu_b = {2'b00, late_i};
      B_LATE_Q:       alu_b = {2'b00, late_q};
      B_HALF_EARLY_I: alu_b = {3'b000, early_i[23:1]};
      B_HALF_EARLY_Q: alu_b = {3'b000, early_q[23:1]};
      B_HALF_LATE_I:  alu_b = {3'b000, late_i[23:1]};
      B_HALF_LATE_Q:  alu_b = {3'b000, late_q[23:1]};
      B_DIVISOR:      alu_b = {1'b0, divisor};
      default:        alu_b = '0;
    endcase
  end

  assign alu_sum = (alu_a ^ {26{negate_a}}) + (alu_b ^ {26{negate_b}}) + {25'd0, negate_a | negate_b};

  // EARLY AND LATE SUMS
  // The four sums turn in place into magnitudes once the tip window has closed. The last step
  // writes the idle adder's zero into all four, ready for the next tip window.
  logic clear_sums;
  logic load_early_i;
  logic load_early_q;
  logic load_late_i;
  logic load_late_q;

  assign clear_sums   = err_step == ERR_DONE;
  assign load_early_i = clear_sums | (add_i & ~add_late) | err_step == ERR_ABS_EI | err_step == ERR_MAG_E;
  assign load_early_q = clear_sums | (add_q & ~add_late) | err_step == ERR_ABS_EQ;
  assign load_late_i  = clear_sums | (add_i & add_late) | err_step == ERR_ABS_LI | err_step == ERR_MAG_L;
  assign load_late_q  = clear_sums | (add_q & add_late) | err_step == ERR_ABS_LQ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      late_i  <= '0;
      late_q  <= '0;
    end else begin
      if (load_early_i) begin
        early_i <= alu_sum[23:0];
      end
      if (load_early_q) begin
        early_q <= alu_sum[23:0];
      end
      if (load_late_i) begin
        late_i <= alu_sum[23:0];
      end
      if (load_late_q) begin
        late_q <= alu_sum[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_step == ERR_SORT_E) begin
      early_swap <= alu_sum[25];
    end
    if (err_step == ERR_SORT_L) begin
      late_swap <= alu_sum[25];
    end
  end

  // ERROR DIVIDER
  // Non-restoring division of 128 x |mE - mL| by mE + mL, one quotient bit per cycle.
  logic [6:0] err_size;

  always_ff @(posedge clk) begin
    if (err_step == ERR_SUM) begin
      divisor <= alu_sum[24:0];
    end

    if (err_step == ERR_DIFF) begin
      err_negative <= alu_sum[25];
    end

    if (err_step == ERR_DIFF || err_step == ERR_ABS_DIFF || dividing) begin
      remainder <= alu_sum;
    end

    if (dividing) begin
      quotient <= {quotient[6:0], ~alu_sum[25]};
    end
  end

  assign err_size = quotient[7] ? 7'd127 : quotient[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_error <= '0;
    end else if (err_step == ERR_DONE && divisor == '0) begin
      loop_error <= '0;
    end else if (err_step == ERR_DONE) begin
      loop_error <= err_negative ? -{1'b0, err_size} : {1'b0, err_size};
    end
  end

  // LOOP DECISION
  logic [3:0]  loop_step;
  logic        start_keep;    // no host write since the decision
  logic [24:0] loop_acc;
  logic [15:0] gain_term;     // err shifted to the gain bit in use
  logic [7:0]  gain_left;     // gain bits not yet applied
  logic        gain_step;
  logic [23:0] integ;
  logic [23:0] integ_clamped;
  logic [16:0] correct_shift;
  logic [7:0]  correction;
  logic [24:0] acc_b;
  logic        acc_negate;
  logic [24:0] acc_sum;

  assign gain_step = loop_step == LOOP_KI || loop_step == LOOP_KP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_step <= LOOP_IDLE;
    end else if (win_strobe && track_now) begin
      loop_step <= LOOP_KI;
    end else if (win_strobe && !win_valid) begin
      loop_step <= LOOP_START;
    end else if (loop_step == LOOP_WRITE) begin
      loop_step <= LOOP_IDLE;
    end else if (loop_step != LOOP_IDLE && !(gain_step && gain_left != '0)) begin
      loop_step <= loop_step + 4'd1;
    end
  end

  // A host write between the decision and the update wins, and the correction is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_keep <= 1'b0;
    end else if (cfg_tip_start_wr) begin
      start_keep <= 1'b0;
    end else if (win_strobe) begin
      start_keep <= track_now | ~win_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (win_strobe) begin
      tracking <= track_now;
    end
  end

  // Gains are applied by shift and add, one bit of KI or KP per cycle. The wrap into 0 to P-1
  // adds P if negative, takes P off, and adds P again if negative. Each choice rests on a
  // register's sign, which keeps the adder out of the select path.
  always_comb begin
    acc_b      = '0;
    acc_negate = 1'b0;
    if (gain_step && gain_left[0]) begin
      acc_b = {{9{gain_term[15]}}, gain_term};
    end else if (loop_step == LOOP_START && tracking) begin
      acc_b      = {{17{correction[7]}}, correction};
      acc_negate = 1'b1;
    end else if (loop_step == LOOP_START) begin
      acc_b = {15'd0, cfg_tip_frames, 6'd0};
    end else if (loop_step == LOOP_RAISE || loop_step == LOOP_LOWER || loop_step == LOOP_FIX) begin
      acc_b      = {9'd0, cfg_burst_period};
      acc_negate = loop_step == LOOP_LOWER;
    end
  end

  assign acc_sum       = loop_acc + (acc_b ^ {25{acc_negate}}) + {24'd0, acc_negate};
  assign integ_clamped = (loop_acc[24] == loop_acc[23]) ? loop_acc[23:0] : {loop_acc[24], {23{loop_acc[23]}}};
  assign correct_shift = 17'($signed(loop_acc) >>> 8);

  always_ff @(posedge clk) begin
    if (win_strobe && track_now) begin
      loop_acc <= {integ[23], integ};
    end else if (win_strobe || loop_step == LOOP_CLAMP) begin
      loop_acc <= {9'd0, tip_start};
    end else if (loop_step == LOOP_INTEG) begin
      loop_acc <= {integ_clamped[23], integ_clamped};
    end else if (gain_step || loop_step == LOOP_START || loop_step == LOOP_LOWER) begin
      loop_acc <= acc_sum;
    end else if ((loop_step == LOOP_RAISE || loop_step == LOOP_FIX) && loop_acc[24]) begin
      loop_acc <= acc_sum;
    end
  end

  always_ff @(posedge clk) begin
    if ((win_strobe && track_now) || loop_step == LOOP_INTEG) begin
      gain_term <= {{8{loop_error[7]}}, loop_error};
      gain_left <= (loop_step == LOOP_INTEG) ? cfg_kp : cfg_ki;
    end else if (gain_step) begin
      gain_term <= {gain_term[14:0], 1'b0};
      gain_left <= {1'b0, gain_left[7:1]};
    end
  end

  // The limit is picked by the sign and the in-range value is the outer choice. A constant on
  // the outer choice would be mapped as a synchronous set, and the clock gate would be lost.
  logic       correct_fits;
  logic [7:0] correct_limit;
  logic [7:0] correct_next;

  assign correct_fits  = $signed(correct_shift) <= 17'sd127 && $signed(correct_shift) >= -17'sd127;
  assign correct_limit = correct_shift[16] ? -8'sd127 : 8'sd127;
  assign correct_next  = correct_fits ? correct_shift[7:0] : correct_limit;

  always_ff @(posedge clk) begin
    if (loop_step == LOOP_CLAMP) begin
      correction <= correct_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
    end else if (loop_step == LOOP_INTEG) begin
      integ <= integ_clamped;
    end
  end

  assign loop_integ = integ;

  // TIP START REGISTER
  always_ff @(posedge clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      tip_start <= '0;
    end else if (cfg_tip_start_wr) begin
      tip_start <= cfg_tip_start;
    end else if (loop_step == LOOP_WRITE && start_keep) begin
      tip_start <= loop_acc[15:0];
    end
  end

endmodule
