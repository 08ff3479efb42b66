// Host registers with configuration, status, error counters and the interrupt.
module regfile #(
  parameter int NUM_HYP = 5
) (
  input  logic                     clk,
  input  logic                     clk_host,
  input  logic                     rst_n,
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [6:0]               req_addr,
  input  logic [31:0]              req_wdata,
  output logic                     rsp_valid,
  output logic [31:0]              rsp_rdata,
  output logic                     host_busy,
  output logic                     cfg_run,
  output logic                     cfg_afe_run,
  output logic                     cfg_locked,
  output logic                     cfg_dp_reset,
  output logic                     cfg_afe_reset,
  output logic                     cfg_profile_hold,
  output logic [2:0]               cfg_lock_hyp,
  output logic [2:0]               cfg_afe_gain,
  output logic [NUM_HYP-1:0]       cfg_hyp_enable,
  output logic [6:0]               cfg_rows,
  output logic [2:0]               cfg_product_shift,
  output logic [3:0]               cfg_noise_k,
  output logic [2:0]               cfg_noise_alpha,
  output logic [31:0]              cfg_noise_init,
  output logic [23:0]              cfg_score_min,
  output logic [15:0]              cfg_burst_period,
  output logic                     cfg_tip_start_wr,
  output logic [15:0]              cfg_tip_start,
  output logic [3:0]               cfg_tip_frames,
  output logic [3:0]               cfg_ring_frames,
  output logic [15:0]              cfg_ring_offset,
  output logic [7:0]               cfg_kp,
  output logic [7:0]               cfg_ki,
  output logic [NUM_HYP-1:0][23:0] cfg_nco_step,
  output logic                     bist_start_reg,
  input  logic [15:0]              loop_tip_start,
  input  logic [7:0]               loop_error,
  input  logic [23:0]              loop_integ,
  input  logic                     loop_tracking,
  input  logic [8:0]               burst_number,
  input  logic                     win_strobe,
  input  logic                     win_valid,
  input  logic [2:0]               win_hyp,
  input  logic                     noise_valid,
  input  logic                     hold_active,
  input  logic [8:0]               profile_burst,
  output logic                     prof_rd_req,
  output logic [7:0]               prof_rd_addr,
  input  logic                     prof_rd_valid,
  input  logic [15:0]              prof_rd_data,
  output logic                     report_pop,
  input  logic [63:0]              report_head,
  input  logic [3:0]               report_count,
  input  logic                     report_drop,
  input  logic                     err_frame,
  input  logic                     err_overflow,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic                     bist_fail,
  input  logic [6:0]               bist_result,
  output logic                     irq_n
);

  // ADDRESS MAP
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_HYP_ENABLE    = 7'h02;
  localparam logic [6:0] ADDR_STATUS        = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS    = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE    = 7'h05;
  localparam logic [6:0] ADDR_ERRORS        = 7'h06;
  localparam logic [6:0] ADDR_BIST_RESULT   = 7'h07;
  localparam logic [6:0] ADDR_ROWS          = 7'h08;
  localparam logic [6:0] ADDR_PRODUCT_SHIFT = 7'h09;
  localparam logic [6:0] ADDR_NOISE_PARAM   = 7'h0A;
  localparam logic [6:0] ADDR_NOISE_INIT    = 7'h0B;
  localparam logic [6:0] ADDR_SCORE_MIN     = 7'h0C;
  localparam logic [6:0] ADDR_BURST_PERIOD  = 7'h0D;
  localparam logic [6:0] ADDR_TIP_START     = 7'h0E;
  localparam logic [6:0] ADDR_WINDOW        = 7'h0F;
  localparam logic [6:0] ADDR_LOOP_GAIN     = 7'h10;
  localparam logic [6:0] ADDR_LOOP_STATE    = 7'h11;
  localparam logic [6:0] ADDR_BURST_COUNT   = 7'h12;
  localparam logic [6:0] ADDR_REPORT_HI     = 7'h13;
  localparam logic [6:0] ADDR_REPORT_LO     = 7'h14;
  localparam logic [6:0] ADDR_PROFILE_ADDR  = 7'h15;
  localparam logic [6:0] ADDR_PROFILE_DATA  = 7'h16;
  localparam logic [6:0] ADDR_NCO_STEP0     = 7'h17;

  localparam logic [31:0] ID_VALUE = 32'h5352_0100 | 32'(NUM_HYP);

  // REQUEST DECODE
  // Registers on clk_host load only in cycles with host_busy high, which opens the host clock
  // gate. The winner, the error counters and the interrupt follow datapath events and stay on clk.
  logic host_write;
  logic host_read;
  logic profile_read;
  logic plain_read;

  assign host_write   = req_valid & req_write;
  assign host_read    = req_valid & ~req_write;
  assign profile_read = host_read & (req_addr == ADDR_PROFILE_DATA) & ~bist_busy;
  assign plain_read   = host_read & ~profile_read;

  // CONTROL
  logic write_ctrl;

  assign write_ctrl = host_write & (req_addr == ADDR_CTRL);

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run          <= 1'b0;
      cfg_afe_run      <= 1'b0;
      cfg_locked       <= 1'b0;
      cfg_dp_reset     <= 1'b0;
      cfg_afe_reset    <= 1'b0;
      cfg_profile_hold <= 1'b0;
      cfg_lock_hyp     <= '0;
      cfg_afe_gain     <= '0;
    end else if (write_ctrl) begin
      cfg_run          <= req_wdata[0];
      cfg_afe_run      <= req_wdata[1];
      cfg_locked       <= req_wdata[2];
      cfg_dp_reset     <= req_wdata[3];
      cfg_afe_reset    <= req_wdata[4];
      cfg_profile_hold <= req_wdata[6];
      cfg_lock_hyp     <= req_wdata[10:8];
      cfg_afe_gain     <= req_wdata[14:12];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_reg <= 1'b0;
    end else if (host_busy) begin
      bist_start_reg <= write_ctrl & req_wdata[5];
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hyp_enable <= '1;
    end else if (host_write && req_addr == ADDR_HYP_ENABLE) begin
      cfg_hyp_enable <= req_wdata[NUM_HYP-1:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rows <= 7'h30;
    end else if (host_write && req_addr == ADDR_ROWS) begin
      cfg_rows <= req_wdata[6:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_product_shift <= 3'd5;
    end else if (host_write && req_addr == ADDR_PRODUCT_SHIFT) begin
      cfg_product_shift <= req_wdata[2:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_noise_k     <= 4'd8;
      cfg_noise_alpha <= 3'd3;
    end else if (host_write && req_addr == ADDR_NOISE_PARAM) begin
      cfg_noise_k     <= req_wdata[3:0];
      cfg_noise_alpha <= req_wdata[6:4];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_noise_init <= 32'h0100_0040;
    end else if (host_write && req_addr == ADDR_NOISE_INIT) begin
      cfg_noise_init <= req_wdata;
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_score_min <= 24'h00_1000;
    end else if (host_write && req_addr == ADDR_SCORE_MIN) begin
      cfg_score_min <= req_wdata[23:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_burst_period <= 16'h0C00;
    end else if (host_write && req_addr == ADDR_BURST_PERIOD) begin
      cfg_burst_period <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tip_start <= '0;
    end else if (host_write && req_addr == ADDR_TIP_START) begin
      cfg_tip_start <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tip_start_wr <= 1'b0;
    end else if (host_busy) begin
      cfg_tip_start_wr <= host_write & (req_addr == ADDR_TIP_START);
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tip_frames  <= 4'd1;
      cfg_ring_frames <= 4'd1;
      cfg_ring_offset <= '0;
    end else if (host_write && req_addr == ADDR_WINDOW) begin
      cfg_tip_frames  <= req_wdata[3:0];
      cfg_ring_frames <= req_wdata[7:4];
      cfg_ring_offset <= req_wdata[31:16];
    end
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kp <= 8'h40;
      cfg_ki <= 8'h08;
    end else if (host_write && req_addr == ADDR_LOOP_GAIN) begin
      cfg_kp <= req_wdata[7:0];
      cfg_ki <= req_wdata[15:8];
    end
  end

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_nco_step
    always_ff @(posedge clk_host or negedge rst_n) begin
      if (!rst_n) begin
        cfg_nco_step[h] <= '0;
      end else if (host_write && req_addr == ADDR_NCO_STEP0 + 7'(h)) begin
        cfg_nco_step[h] <= req_wdata[23:0];
      end
    end
  end

  // WINNER
  logic [2:0] winner;
  logic       winner_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner       <= '0;
      winner_valid <= 1'b0;
    end else if (cfg_dp_reset) begin
      winner       <= '0;
      winner_valid <= 1'b0;
    end else if (win_strobe) begin
      winner       <= win_valid ? win_hyp : 3'd0;
      winner_valid <= win_valid;
    end
  end

  // ERROR COUNTERS
  // A host write clears the counters even when an error is counted in the
  // same cycle, so that error is lost.
  logic        clear_errors;
  logic [11:0] frame_errors;
  logic [11:0] overflow_errors;
  logic [7:0]  drop_errors;

  assign clear_errors = host_write & (req_addr == ADDR_ERRORS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (clear_errors) begin
      frame_errors <= '0;
    end else if (err_frame && frame_errors != '1) begin
      frame_errors <= frame_errors + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_errors <= '0;
    end else if (clear_errors) begin
      overflow_errors <= '0;
    end else if (err_overflow && overflow_errors != '1) begin
      overflow_errors <= overflow_errors + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_errors <= '0;
    end else if (clear_errors) begin
      drop_errors <= '0;
    end else if (report_drop && drop_errors != '1) begin
      drop_errors <= drop_errors + 8'd1;
    end
  end

  // INTERRUPT
  // An event in the cycle of a W1C write sets its bit again, so that the
  // host never loses an event it has not seen.
  logic       bist_done_last;
  logic       bist_finished;
  logic [4:1] irq_events;
  logic [4:1] irq_clear;
  logic [4:1] irq_flags;
  logic [4:1] irq_flags_next;
  logic [4:0] irq_enable;
  logic       report_ready;
  logic       irq_n_next;
  logic       irq_change;

  assign bist_finished  = bist_done & ~bist_done_last;
  assign irq_events     = {bist_finished, err_overflow, err_frame, report_drop};
  assign irq_clear      = (host_write && req_addr == ADDR_IRQ_STATUS) ? req_wdata[4:1] : '0;
  assign irq_flags_next = (irq_flags & ~irq_clear) | irq_events;
  assign report_ready   = report_count != 4'd0;
  assign irq_n_next     = ~|({irq_flags_next, report_ready} & irq_enable);

  // The interrupt registers share one load enable, so that they stay behind a shut clock gate
  // until an input of theirs moves.
  assign irq_change = (bist_done != bist_done_last) | (|irq_events) | (|irq_clear) | (irq_n != irq_n_next);

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 5'b00001;
    end else if (host_write && req_addr == ADDR_IRQ_ENABLE) begin
      irq_enable <= req_wdata[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_last <= 1'b0;
      irq_flags      <= '0;
      irq_n          <= 1'b1;
    end else if (irq_change) begin
      bist_done_last <= bist_done;
      irq_flags      <= irq_flags_next;
      irq_n          <= irq_n_next;
    end
  end

  // PROFILE ACCESS
  // A PROFILE_DATA read waits for the detector. The timeout answers zero
  // rather than hang the host port if the detector is held in reset.
  localparam logic [2:0] PROFILE_TIMEOUT = 3'd6;

  logic [7:0] profile_addr;
  logic       profile_pending;
  logic [2:0] profile_wait;
  logic       profile_answer;
  logic       profile_timeout;

  // The single-cycle pulses that answer a request, and a profile read in flight, load only while
  // a request is about, so that they share one clock gate.
  assign host_busy = req_valid | rsp_valid | report_pop | bist_start_reg | cfg_tip_start_wr | prof_rd_req
                   | profile_pending;

  assign profile_answer  = profile_pending & prof_rd_valid;
  assign profile_timeout = profile_pending & ~prof_rd_valid & (profile_wait == PROFILE_TIMEOUT);
  assign prof_rd_addr    = profile_addr;

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      profile_addr <= '0;
    end else if (host_write && req_addr == ADDR_PROFILE_ADDR) begin
      profile_addr <= req_wdata[7:0];
    end else if (profile_answer) begin
      profile_addr <= profile_addr + 8'd1;
    end
  end

  // The wait counts with an add rather than a hold, so that it shares the host registers' enable.
  logic profile_waiting;

  assign profile_waiting = profile_pending & ~profile_answer & ~profile_timeout;

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_req     <= 1'b0;
      profile_pending <= 1'b0;
      profile_wait    <= '0;
    end else if (host_busy) begin
      prof_rd_req <= profile_read;
      if (profile_read) begin
        profile_pending <= 1'b1;
        profile_wait    <= '0;
      end else begin
        profile_pending <= profile_waiting;
        profile_wait    <= profile_wait + 3'(profile_waiting);
      end
    end
  end

  // READ MUX
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {7'd0,
                   profile_burst,
                   report_count,
                   winner_valid,
                   winner,
                   loop_tracking,
                   hold_active,
                   bist_fail,
                   bist_done,
                   bist_busy,
                   noise_valid,
                   report_count == 4'd8,
                   report_ready};

  always_comb begin
    read_data = '0;
    case (req_addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CTRL:          read_data = {17'd0, cfg_afe_gain, 1'b0, cfg_lock_hyp, 1'b0, cfg_profile_hold, 1'b0,
                                       cfg_afe_reset, cfg_dp_reset, cfg_locked, cfg_afe_run, cfg_run};
      ADDR_HYP_ENABLE:    read_data = 32'(cfg_hyp_enable);
      ADDR_STATUS:        read_data = status;
      ADDR_IRQ_STATUS:    read_data = {27'd0, irq_flags, report_ready};
      ADDR_IRQ_ENABLE:    read_data = {27'd0, irq_enable};
      ADDR_ERRORS:        read_data = {drop_errors, overflow_errors, frame_errors};
      ADDR_BIST_RESULT:   read_data = {25'd0, bist_result};
      ADDR_ROWS:          read_data = {25'd0, cfg_rows};
      ADDR_PRODUCT_SHIFT: read_data = {29'd0, cfg_product_shift};
      ADDR_NOISE_PARAM:   read_data = {25'd0, cfg_noise_alpha, cfg_noise_k};
      ADDR_NOISE_INIT:    read_data = cfg_noise_init;
      ADDR_SCORE_MIN:     read_data = {8'd0, cfg_score_min};
      ADDR_BURST_PERIOD:  read_data = {16'd0, cfg_burst_period};
      ADDR_TIP_START:     read_data = {16'd0, loop_tip_start};
      ADDR_WINDOW:        read_data = {cfg_ring_offset, 8'd0, cfg_ring_frames, cfg_tip_frames};
      ADDR_LOOP_GAIN:     read_data = {16'd0, cfg_ki, cfg_kp};
      ADDR_LOOP_STATE:    read_data = {loop_integ, loop_error};
      ADDR_BURST_COUNT:   read_data = {23'd0, burst_number};
      ADDR_REPORT_HI:     read_data = report_head[63:32];
      ADDR_REPORT_LO:     read_data = report_head[31:0];
      ADDR_PROFILE_ADDR:  read_data = {24'd0, profile_addr};
      default: begin
        for (int h = 0; h < NUM_HYP; h++) begin
          if (req_addr == ADDR_NCO_STEP0 + 7'(h)) begin
            read_data = {8'd0, cfg_nco_step[h]};
          end
        end
      end
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      report_pop <= 1'b0;
    end else if (host_busy) begin
      rsp_valid  <= plain_read | profile_answer | profile_timeout;
      report_pop <= plain_read & (req_addr == ADDR_REPORT_LO) & report_ready;
    end
  end

  always_ff @(posedge clk_host) begin
    if (plain_read) begin
      rsp_rdata <= read_data;
    end else if (profile_answer) begin
      rsp_rdata <= {16'd0, prof_rd_data};
    end else if (profile_timeout) begin
      rsp_rdata <= '0;
    end
  end

endmodule
