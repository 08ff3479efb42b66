// Detector: noise map, pass sequencer, winner select, peaks, centroid, report and noise update.
module detector #(
  parameter int NUM_HYP = 5
) (
  input  logic                      clk,
  input  logic                      clk_mem,
  input  logic                      clk_noise,
  input  logic                      clk_profile,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [6:0]                cfg_rows,
  input  logic [2:0]                cfg_noise_alpha,
  input  logic [31:0]               cfg_noise_init,
  input  logic [23:0]               cfg_score_min,
  input  logic                      cfg_profile_hold,
  input  logic                      bc_valid,
  input  logic                      bc_tip,
  input  logic                      bc_ring,
  input  logic                      bc_tip_last,
  input  logic                      bc_ring_last,
  input  logic                      bc_bank,
  input  logic [8:0]                burst_number,
  input  logic [NUM_HYP-1:0]        burst_hyp_en,
  input  logic                      burst_locked,
  input  logic                      burst_invalid,
  output logic [NUM_HYP-1:0]        det_rd_en,
  output logic [8:0]                det_rd_addr,
  output logic [NUM_HYP-1:0]        slice_load,
  output logic [NUM_HYP-1:0]        slice_score_en,
  output logic                      slice_score_clear,
  output logic [NUM_HYP-1:0][15:0]  slice_noise_mean,
  output logic [NUM_HYP-1:0][15:0]  slice_noise_spread,
  input  logic [NUM_HYP-1:0][15:0]  slice_mag,
  input  logic [NUM_HYP-1:0]        slice_above,
  input  logic [NUM_HYP-1:0][23:0]  slice_score,
  output logic                      busy,
  output logic [NUM_HYP-1:0]        hyp_busy,
  output logic                      win_strobe,
  output logic                      win_valid,
  output logic [2:0]                win_hyp,
  output logic                      peak_strobe,
  output logic [6:0]                tip_peak_elec,
  output logic                      report_push,
  output logic [63:0]               report_data,
  output logic                      noise_valid,
  output logic                      hold_active,
  output logic [8:0]                profile_burst,
  input  logic                      prof_rd_req,
  input  logic [7:0]                prof_rd_addr,
  output logic                      prof_rd_valid,
  output logic [15:0]               prof_rd_data,
  input  logic                      bist_en,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic                      bist_pattern,
  input  logic                      bist_busy,
  output logic [63:0]               noise_rd_q,
  output logic [15:0]               profile_rd_q,
  output logic                      noise_mem_en,
  output logic                      profile_mem_en
);

  // Pass timing, in cycles from the first cycle of the pass. The tip pass reads the noise map
  // in cycles 1 to 384, and the score of pair p is complete from cycle 389 + p. The select that
  // follows reads hypothesis h in its own cycle h, so it may start in cycle 389. The update reads
  // electrode e in cycle 3 + 2e and writes it back nine cycles later.
  localparam logic [9:0] TIP_LAST    = 10'd388;
  localparam logic [9:0] UPDATE_LAST = 10'd266;
  localparam logic [8:0] INIT_LAST   = 9'd383;

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    TIP,
    SELECT,
    REREAD,
    TIP_CENTROID,
    RING_WAIT,
    RING,
    RING_CENTROID,
    UPDATE
  } step_t;

  function automatic logic [1:0] mod3(input logic [8:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]}
           + {2'b00, value[7:6]} + {3'b000, value[8]};
    folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]};
    case (folded)
      3'd1, 3'd4: mod3 = 2'd1;
      3'd2, 3'd5: mod3 = 2'd2;
      default:    mod3 = 2'd0;
    endcase
  endfunction

  function automatic logic [NUM_HYP-1:0] pair_hyps(input logic [1:0] pair);
    for (int h = 0; h < NUM_HYP; h++) begin
      pair_hyps[h] = (h / 2 == int'(pair));
    end
  endfunction

  function automatic logic [NUM_HYP-1:0] one_hyp(input logic [2:0] hyp);
    for (int h = 0; h < NUM_HYP; h++) begin
      one_hyp[h] = (h == int'(hyp));
    end
  endfunction

  logic clk_control;  // clk behind u_control_gate

  // BURST EVENTS
  logic lane_cycle;
  logic tip_last_seen;
  logic ring_last_seen;
  logic tip_open_seen;
  logic tip_open;

  assign lane_cycle     = bc_valid & (bc_tip | bc_ring);
  assign tip_last_seen  = bc_valid & bc_tip_last;
  assign ring_last_seen = bc_valid & bc_ring_last & ~bist_busy;
  assign tip_open_seen  = bc_valid & bc_tip & ~tip_open;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      tip_open <= 1'b0;
    end else if (bc_valid & bc_tip) begin
      tip_open <= ~bc_tip_last;
    end
  end

  // A burst is spoiled when BIST ran at any time before its winner select, from the opening
  // of its tip window on. It gets a winner strobe without a winner, so that the slot loop
  // takes its acquisition step. A burst is early when the noise map was not valid at some
  // time in its tip window. It has no winner either, but it is still valid, so it keeps its
  // tip pass for the noise update.
  logic spoil_track;
  logic early_track;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      spoil_track <= 1'b1;
      early_track <= 1'b1;
    end else if (tip_open_seen) begin
      spoil_track <= bist_busy;
      early_track <= ~noise_valid;
    end else begin
      spoil_track <= spoil_track | bist_busy;
      early_track <= early_track | ~noise_valid;
    end
  end

  // TIP CONTEXT
  logic [NUM_HYP-1:0] tip_hyp_en;
  logic               tip_locked;
  logic [8:0]         tip_number;
  logic               tip_bank;
  logic [6:0]         tip_rows;
  logic               tip_spoiled;
  logic               tip_early;

  always_ff @(posedge clk) begin
    if (tip_last_seen) begin
      tip_hyp_en <= burst_hyp_en;
      tip_locked <= burst_locked;
      tip_number <= burst_number;
      tip_bank   <= bc_bank;
      tip_rows   <= cfg_rows;
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      tip_spoiled <= 1'b1;
      tip_early   <= 1'b1;
    end else if (tip_last_seen) begin
      tip_spoiled <= spoil_track | bist_busy;
      tip_early   <= early_track | ~noise_valid;
    end else if (bist_busy) begin
      tip_spoiled <= 1'b1;
    end
  end

  // PENDING WINDOWS
  logic       tip_pending;
  logic [1:0] tip_age;
  logic       ring_pending;
  logic [1:0] ring_age;
  logic       tip_ready;
  logic       ring_ready;
  logic       start_tip;
  logic       start_spoiled;
  logic       select_abort;
  logic       ring_go;
  logic       abandon;
  logic       newer_burst;

  assign tip_ready  = tip_pending & tip_age[1];
  assign ring_ready = ring_pending & ring_age[1];

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      tip_pending  <= 1'b0;
      tip_age      <= 2'd0;
      ring_pending <= 1'b0;
      ring_age     <= 2'd0;
    end else begin
      if (tip_last_seen) begin
        tip_pending <= 1'b1;
        tip_age     <= 2'd0;
      end else begin
        if (start_tip | start_spoiled) begin
          tip_pending <= 1'b0;
        end
        if (tip_age != 2'd3) begin
          tip_age <= tip_age + 2'd1;
        end
      end

      // The window end of a burst that BIST or a newer burst has cut short must not
      // release the ring pass of the next one.
      if (tip_last_seen | ring_go | abandon | bist_busy) begin
        ring_pending <= 1'b0;
      end else if (ring_last_seen) begin
        ring_pending <= 1'b1;
        ring_age     <= 2'd0;
      end else if (ring_age != 2'd3) begin
        ring_age <= ring_age + 2'd1;
      end
    end
  end

  // SEQUENCER
  step_t      step;
  step_t      step_next;
  logic [9:0] pass_time;
  logic       init_pending;
  logic       init_done;
  logic       tip_done;
  logic       select_done;
  logic       pass_drained;
  logic       centroid_done;
  logic       update_done;
  logic       winner_found;
  logic       update_go;

  // Run context of the burst being processed, copied from the tip context when its pass starts.
  logic [NUM_HYP-1:0] run_hyp_en;
  logic               run_locked;
  logic [8:0]         run_number;
  logic               run_bank;
  logic [6:0]         run_rows;
  logic [1:0]         run_pair;
  logic               run_winner_valid;
  logic [2:0]         run_winner;
  logic               run_hop;
  logic               run_early;

  // HOP compares with the winner of the burst before, and a burst without a winner has none.
  logic               previous_winner_valid;
  logic [2:0]         previous_winner;
  logic [23:0]        scan_score;
  logic               scan_eligible;
  logic               scan_valid;
  logic [2:0]         scan_hyp;
  logic [23:0]        best_score;
  logic [2:0]         best_hyp;
  logic               best_found;

  assign start_tip     = (step == IDLE) & ~init_pending & tip_ready & ~tip_spoiled & ~bist_busy;
  assign start_spoiled = tip_ready & tip_spoiled & (step != TIP) & (step != SELECT);
  assign select_abort  = bist_busy & ((step == TIP) | (step == SELECT));
  assign tip_done      = (step == TIP) & (pass_time == TIP_LAST);
  assign update_done   = (step == UPDATE) & (pass_time == UPDATE_LAST);
  assign ring_go       = (step == RING_WAIT) & ring_ready;
  assign abandon       = (step == RING_WAIT) & ~ring_pending & newer_burst;
  assign update_go     = ~burst_invalid & |(run_hyp_en & pair_hyps(run_pair));

  always_comb begin
    step_next = step;
    case (step)
      IDLE: begin
        if (init_pending) begin
          step_next = INIT;
        end else if (start_tip) begin
          step_next = TIP;
        end
      end
      INIT: begin
        if (init_done) begin
          step_next = IDLE;
        end
      end
      TIP: begin
        if (tip_done) begin
          step_next = SELECT;
        end
      end
      SELECT: begin
        if (select_done & winner_found) begin
          step_next = REREAD;
        end else if (select_done) begin
          step_next = RING_WAIT;
        end
      end
      REREAD: begin
        if (pass_drained) begin
          step_next = TIP_CENTROID;
        end
      end
      TIP_CENTROID: begin
        if (centroid_done) begin
          step_next = RING_WAIT;
        end
      end
      RING_WAIT: begin
        if (ring_go & run_winner_valid) begin
          step_next = RING;
        end else if (ring_go & update_go) begin
          step_next = UPDATE;
        end else if (ring_go | abandon) begin
          step_next = IDLE;
        end
      end
      RING: begin
        if (pass_drained) begin
          step_next = RING_CENTROID;
        end
      end
      RING_CENTROID: begin
        if (centroid_done & update_go) begin
          step_next = UPDATE;
        end else if (centroid_done) begin
          step_next = IDLE;
        end
      end
      UPDATE: begin
        if (update_done) begin
          step_next = IDLE;
        end
      end
      default: begin
        step_next = IDLE;
      end
    endcase
    if (bist_busy) begin
      step_next = IDLE;
    end
  end

  logic pass_start;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      step         <= INIT;
      pass_start   <= 1'b0;
      init_pending <= 1'b0;
      noise_valid  <= 1'b0;
    end else begin
      step       <= step_next;
      pass_start <= (step_next != step) & ((step_next == TIP) | (step_next == REREAD)
                                         | (step_next == RING) | (step_next == UPDATE));
      if (bist_busy) begin
        init_pending <= 1'b1;
        noise_valid  <= 1'b0;
      end else if (step == INIT) begin
        init_pending <= 1'b0;
        noise_valid  <= init_done;
      end
    end
  end

  // The pass time counts in every step until it saturates, so it stays on the datapath clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_time <= 10'd0;
    end else if (step_next != step) begin
      pass_time <= 10'd0;
    end else if (pass_time != 10'h3ff) begin
      pass_time <= pass_time + 10'd1;
    end
  end

  // A burst that is still waiting for its ring window when the next one ends its tip
  // window has lost its window end, and is abandoned.
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      run_hyp_en  <= '0;
      newer_burst <= 1'b0;
    end else begin
      if (start_tip) begin
        run_hyp_en <= tip_hyp_en;
      end
      if (start_tip | (step_next == IDLE) | (step_next == RING)) begin
        newer_burst <= 1'b0;
      end else if (tip_last_seen) begin
        newer_burst <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_tip) begin
      run_locked <= tip_locked;
      run_number <= tip_number;
      run_bank   <= tip_bank;
      run_rows   <= tip_rows;
      run_pair   <= mod3(tip_number);
      run_early  <= tip_early;
    end
  end

  // LANE READS
  // In the tip pass electrode e may be read once the pass is 3e cycles old, and in the
  // update once it is 2e cycles old. The first free cycle after that point is always early
  // enough for the slices, because a free cycle never waits more than one cycle.
  logic [NUM_HYP-1:0] read_mask;
  logic [NUM_HYP-1:0] read_mask_next;
  logic [7:0]         lane_elec;
  logic [7:0]         lane_limit;
  logic [1:0]         period_count;
  logic               read_want;
  logic               read_issue;
  logic               read_paced;
  logic               read_free;
  logic [NUM_HYP-1:0] load_pipe [2];
  logic [5:0]         winner_pipe;

  assign read_paced = (step == TIP) | (step == UPDATE);
  assign read_free  = (step == REREAD) | (step == RING);
  assign read_want  = ~lane_elec[7] & (read_free | (read_paced & (lane_elec <= lane_limit)));
  assign read_issue = read_want & ~lane_cycle;
  assign det_rd_en  = read_mask & {NUM_HYP{read_issue}};
  assign det_rd_addr = {run_bank, step == RING, lane_elec[6:0]};

  always_comb begin
    read_mask_next = read_mask;
    if (step_next != step) begin
      case (step_next)
        TIP:          read_mask_next = tip_hyp_en;
        REREAD:       read_mask_next = one_hyp(best_hyp);
        RING:         read_mask_next = one_hyp(run_winner);
        UPDATE:       read_mask_next = run_hyp_en & pair_hyps(run_pair);
        default:      read_mask_next = '0;
      endcase
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      read_mask    <= '0;
      lane_elec    <= 8'd0;
      lane_limit   <= 8'd0;
      period_count <= 2'd0;
    end else begin
      read_mask <= read_mask_next;
      if (step_next != step) begin
        lane_elec    <= 8'd0;
        lane_limit   <= 8'd0;
        period_count <= 2'd0;
      end else begin
        if (read_issue) begin
          lane_elec <= lane_elec + 8'd1;
        end
        // The pace counters are read in paced steps alone and start again with every step.
        if (read_paced) begin
          if ((step == TIP) ? (period_count == 2'd2) : (period_count == 2'd1)) begin
            period_count <= 2'd0;
            lane_limit   <= lane_limit + 8'd1;
          end else begin
            period_count <= period_count + 2'd1;
          end
        end
      end
    end
  end

  // READ PIPES
  logic read_pipe_on;

  assign read_pipe_on = read_issue | (|load_pipe[0]) | (|load_pipe[1]) | (|slice_load) | (|winner_pipe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe[0] <= '0;
      load_pipe[1] <= '0;
      slice_load   <= '0;
      winner_pipe  <= 6'd0;
    end else if (read_pipe_on) begin
      load_pipe[0] <= det_rd_en;
      load_pipe[1] <= load_pipe[0];
      slice_load   <= load_pipe[1];
      winner_pipe  <= {winner_pipe[4:0], read_issue & read_free};
    end
  end

  // NOISE PORT
  logic        noise_en;
  logic        noise_we;
  logic [8:0]  noise_addr;
  logic [63:0] noise_wdata;
  logic [63:0] noise_dout;
  logic [6:0]  noise_elec;
  logic [1:0]  noise_pair;
  logic        noise_done;
  logic        noise_read;
  logic        noise_fetch;
  logic        init_write;
  logic        update_write;
  logic [6:0]  write_elec;
  logic [63:0] update_word;
  logic [2:1]  noise_tag_valid;
  logic [1:0]  noise_tag_pair [1:2];
  logic [63:0] noise_stage;
  logic [8:3]  update_pipe;

  assign noise_read   = ~noise_done & ~bist_busy
                      & ((step == TIP) | ((step == UPDATE) & (pass_time >= 10'd2) & ~pass_time[0]));
  // The tip pass keeps its pace over all three pairs, but the memory is only enabled for
  // a pair with an enabled hypothesis.
  assign noise_fetch  = noise_read & |(run_hyp_en & pair_hyps(noise_pair));
  assign init_write   = (step == INIT) & ~bist_busy;
  assign update_write = update_pipe[8] & ~bist_busy;
  assign init_done    = (step == INIT) & ({noise_pair, noise_elec} == INIT_LAST);

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      noise_en        <= 1'b0;
      noise_we        <= 1'b0;
      noise_elec      <= 7'd0;
      noise_pair      <= 2'd0;
      noise_done      <= 1'b0;
      write_elec      <= 7'd0;
      noise_tag_valid <= 2'b00;
    end else begin
      noise_en        <= noise_fetch | init_write | update_write;
      noise_we        <= init_write | update_write;
      noise_tag_valid <= {noise_tag_valid[1], noise_en & ~noise_we};

      if (step_next != step) begin
        noise_elec <= 7'd0;
        noise_pair <= (step_next == UPDATE) ? run_pair : 2'd0;
        noise_done <= 1'b0;
        write_elec <= 7'd0;
      end else if (init_write) begin
        noise_elec <= noise_elec + 7'd1;
        if (noise_elec == 7'd127) begin
          noise_pair <= noise_pair + 2'd1;
        end
      end else if (noise_read) begin
        if (step == UPDATE) begin
          noise_elec <= noise_elec + 7'd1;
          noise_done <= (noise_elec == 7'd127);
        end else if (noise_pair == 2'd2) begin
          noise_pair <= 2'd0;
          noise_elec <= noise_elec + 7'd1;
          noise_done <= (noise_elec == 7'd127);
        end else begin
          noise_pair <= noise_pair + 2'd1;
        end
      end
      if (update_write) begin
        write_elec <= write_elec + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (noise_fetch | init_write) begin
      noise_addr <= {noise_pair, noise_elec};
    end else if (update_write) begin
      noise_addr <= {run_pair, write_elec};
    end
    if (init_write) begin
      noise_wdata <= {cfg_noise_init, cfg_noise_init};
    end else if (update_write) begin
      noise_wdata <= update_word;
    end
    if (noise_en | noise_tag_valid[1]) begin
      noise_tag_pair[1] <= noise_addr[8:7];
      noise_tag_pair[2] <= noise_tag_pair[1];
    end
    if (noise_tag_valid[1] | bist_busy) begin
      noise_rd_q <= noise_dout;
    end
    if (noise_tag_valid[2]) begin
      noise_stage <= noise_rd_q;
    end
  end

  assign noise_mem_en = noise_en;

  sram_noise u_noise (
    .clk       (clk_noise),
    .test_mode (test_mode),
    .en        (noise_en),
    .we        (noise_we),
    .addr      (noise_addr),
    .wdata     (noise_wdata),
    .rdata     (noise_dout),
    .bist_en   (bist_en),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_pattern}})
  );

  // SLICE CONTROLS
  // Even hypotheses take the lower half of a noise word and odd ones the upper half.
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_slice_noise
    assign slice_noise_mean[h]   = noise_stage[32 * (h % 2) + 16 +: 16];
    assign slice_noise_spread[h] = noise_stage[32 * (h % 2) +: 16];
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      slice_score_en <= '0;
    end else begin
      slice_score_en <= read_mask & (({NUM_HYP{noise_tag_valid[2]}} & pair_hyps(noise_tag_pair[2]))
                                   | {NUM_HYP{winner_pipe[1]}});
    end
  end

  assign slice_score_clear = pass_start;

  assign hyp_busy = read_mask;

  // WINNER SELECT

  assign select_done = (step == SELECT) & (pass_time == 10'(NUM_HYP + 1)) & ~bist_busy;
  assign winner_found   = best_found & (best_score >= cfg_score_min) & ~run_early;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      best_found <= 1'b0;
    end else begin
      scan_valid <= (step == SELECT) & (pass_time < 10'(NUM_HYP));
      if (step != SELECT) begin
        best_found <= 1'b0;
      end else if (scan_valid & scan_eligible & (scan_score > best_score)) begin
        best_found <= 1'b1;
      end
    end
  end

  // Scan registers are read in the select step alone. The best entry is cleared as the tip
  // pass ends, and the clear is a mask on the data so that synthesis keeps the load enable.
  logic best_clear;
  logic best_take;

  assign best_clear = tip_done;
  assign best_take  = (step == SELECT) & scan_valid & scan_eligible & (scan_score > best_score);

  always_ff @(posedge clk) begin
    if (step == SELECT) begin
      scan_eligible <= 1'b0;
      for (int h = 0; h < NUM_HYP; h++) begin
        if (pass_time[2:0] == 3'(h)) begin
          scan_eligible <= run_hyp_en[h];
        end
      end
      scan_hyp <= pass_time[2:0];
    end
    for (int h = 0; h < NUM_HYP; h++) begin
      if (pass_time[2:0] == 3'(h)) begin
        scan_score <= slice_score[h];
      end
    end
    if (best_clear | best_take) begin
      best_score <= scan_score & {24{~best_clear}};
      best_hyp   <= scan_hyp & {3{~best_clear}};
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      win_strobe            <= 1'b0;
      win_valid             <= 1'b0;
      win_hyp               <= 3'd0;
      run_winner_valid      <= 1'b0;
      run_winner            <= 3'd0;
      run_hop               <= 1'b0;
      previous_winner_valid <= 1'b0;
      previous_winner       <= 3'd0;
    end else begin
      win_strobe <= select_done | start_spoiled | select_abort;
      if (start_spoiled | select_abort) begin
        win_valid             <= 1'b0;
        win_hyp               <= 3'd0;
        previous_winner_valid <= 1'b0;
      end else if (select_done) begin
        win_valid             <= winner_found;
        win_hyp               <= winner_found ? best_hyp : 3'd0;
        run_winner_valid      <= winner_found;
        run_winner            <= best_hyp;
        run_hop               <= winner_found & previous_winner_valid & (previous_winner != best_hyp);
        previous_winner_valid <= winner_found;
        previous_winner       <= best_hyp;
      end
    end
  end

  // WINNER MAGNITUDES
  // The winner's word is read in cycle c, loaded and scored by its slice in c+3, and its
  // magnitude comes out in c+6.
  logic        winner_mag_valid;
  logic [15:0] winner_mag;
  logic [6:0]  winner_elec;
  logic        winner_ring;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      winner_mag_valid <= 1'b0;
      winner_elec      <= 7'd0;
    end else begin
      winner_mag_valid <= winner_pipe[5];
      if (pass_start) begin
        winner_elec <= 7'd0;
      end else if (winner_mag_valid) begin
        winner_elec <= winner_elec + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (winner_pipe[5]) begin
      winner_mag <= slice_mag[run_winner];
    end
    winner_ring <= (step == RING);
  end

  assign pass_drained = lane_elec[7] & ~|winner_pipe & ~winner_mag_valid;

  // PEAK TRACKER
  logic [6:0]  row_peak;
  logic [15:0] row_m0;
  logic [15:0] row_left;
  logic [15:0] row_right;
  logic [6:0]  col_peak;
  logic [15:0] col_m0;
  logic [15:0] col_left;
  logic [15:0] col_right;

  peak_tracker u_peak_tracker (
    .clk       (clk_control),
    .rst_n     (rst_n),
    .clear     (pass_start),
    .valid     (winner_mag_valid),
    .elec      (winner_elec),
    .mag       (winner_mag),
    .rows      (run_rows),
    .row_peak  (row_peak),
    .row_m0    (row_m0),
    .row_left  (row_left),
    .row_right (row_right),
    .col_peak  (col_peak),
    .col_m0    (col_m0),
    .col_left  (col_left),
    .col_right (col_right)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      peak_strobe   <= 1'b0;
      tip_peak_elec <= 7'd0;
    end else begin
      peak_strobe <= (step == REREAD) & pass_drained;
      if ((step == REREAD) & pass_drained) begin
        tip_peak_elec <= (row_m0 >= col_m0) ? row_peak : col_peak;
      end
    end
  end

  // CENTROID
  // Each axis takes four steps: operands, divider start, division, position.
  logic        centroid_step;
  logic        centroid_column;
  logic [1:0]  centroid_phase;
  logic        divider_start;
  logic        divider_active;
  logic        divider_done;
  logic [4:0]  quotient;
  logic [15:0] axis_m0;
  logic [15:0] axis_left;
  logic [15:0] axis_right;
  logic [6:0]  axis_offset;
  logic [17:0] axis_den;
  logic        fraction_negative;
  logic [15:0] fraction_num;
  logic [16:0] fraction_den;
  logic        fraction_den_zero;
  logic [6:0]  fraction_offset;
  logic [5:0]  fraction;
  logic [12:0] position_sum;
  logic [11:0] position;

  assign centroid_step = (step == TIP_CENTROID) | (step == RING_CENTROID);
  assign centroid_done = centroid_step & (centroid_phase == 2'd3) & centroid_column;
  assign axis_m0       = centroid_column ? col_m0 : row_m0;
  assign axis_left     = centroid_column ? col_left : row_left;
  assign axis_right    = centroid_column ? col_right : row_right;
  assign axis_offset   = centroid_column ? (col_peak - run_rows) : row_peak;
  assign axis_den      = {1'b0, axis_m0, 1'b0} - {2'b00, axis_left} - {2'b00, axis_right};

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      centroid_column <= 1'b0;
      centroid_phase  <= 2'd0;
      divider_start   <= 1'b0;
    end else begin
      divider_start <= centroid_step & (centroid_phase == 2'd0);
      if (!centroid_step) begin
        centroid_column <= 1'b0;
        centroid_phase  <= 2'd0;
      end else begin
        case (centroid_phase)
          2'd0:    centroid_phase <= 2'd1;
          2'd1:    centroid_phase <= 2'd2;
          2'd2:    centroid_phase <= divider_done ? 2'd3 : 2'd2;
          default: begin
            centroid_phase  <= 2'd0;
            centroid_column <= 1'b1;
          end
        endcase
      end
    end
  end

  // den = 2 m0 - mL - mR cannot go negative, because the peak is the first maximum of its axis.
  always_ff @(posedge clk) begin
    if (centroid_step & (centroid_phase == 2'd0)) begin
      fraction_negative <= axis_left > axis_right;
      fraction_num      <= (axis_left > axis_right) ? axis_left - axis_right : axis_right - axis_left;
      fraction_den      <= axis_den[16:0];
      fraction_den_zero <= (axis_den == 18'd0);
      fraction_offset   <= axis_offset;
    end
  end

  divider #(
    .DIVIDEND_WIDTH (20),
    .DIVISOR_WIDTH  (17),
    .QUOTIENT_WIDTH (5)
  ) u_divider (
    .clk      (clk_control),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend ({fraction_num, 4'h0}),
    .divisor  (fraction_den),
    .active   (divider_active),
    .done     (divider_done),
    .quotient (quotient)
  );

  // The sum stays below 4096 even at electrode 127, so only the clamp at zero is built.
  assign fraction     = fraction_den_zero ? 6'd0 : (fraction_negative ? -{1'b0, quotient} : {1'b0, quotient});
  assign position_sum = {1'b0, fraction_offset, 5'd0} + {{7{fraction[5]}}, fraction};
  assign position     = position_sum[12] ? 12'd0 : position_sum[11:0];

  // REPORT
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      report_push <= 1'b0;
      report_data <= 64'd0;
    end else begin
      report_push <= (step == RING_CENTROID) & centroid_done;
      if (centroid_step & (centroid_phase == 2'd3)) begin
        case ({step == RING_CENTROID, centroid_column})
          2'b00:   report_data[47:36] <= position;
          2'b01:   report_data[35:24] <= position;
          2'b10:   report_data[23:12] <= position;
          default: report_data[11:0]  <= position;
        endcase
      end
      if ((step == RING_CENTROID) & centroid_done) begin
        report_data[63:48] <= {burst_invalid, run_hop, run_locked, 1'b0, run_winner, run_number};
      end
    end
  end

  // NOISE UPDATE
  logic [NUM_HYP-1:0]      pair_mask;
  logic [63:0]             update_noise_early;
  logic [63:0]             update_noise;
  logic [1:0][15:0]        update_mag;
  logic [1:0]              update_above;
  logic [1:0]              update_rise;
  logic [1:0]              update_eligible;

  assign pair_mask = run_hyp_en & pair_hyps(run_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pipe <= '0;
    end else if (noise_tag_valid[2] | (|update_pipe)) begin
      update_pipe <= {update_pipe[7:3], noise_tag_valid[2] & (step == UPDATE) & ~bist_busy};
    end
  end

  always_comb begin
    update_eligible = 2'b00;
    for (int h = 0; h < NUM_HYP; h++) begin
      if (h / 2 == int'(run_pair)) begin
        update_eligible[h % 2] = pair_mask[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_pipe[4]) begin
      update_noise_early <= noise_stage;
    end
    if (update_pipe[6]) begin
      update_noise <= update_noise_early;
      update_mag   <= '0;
      update_above <= 2'b00;
      update_rise  <= 2'b00;
      for (int h = 0; h < NUM_HYP; h++) begin
        if (h / 2 == int'(run_pair)) begin
          update_mag[h % 2]   <= slice_mag[h];
          update_above[h % 2] <= slice_above[h];
          update_rise[h % 2]  <= slice_mag[h] >= update_noise_early[32 * (h % 2) + 16 +: 16];
        end
      end
    end
  end

  // The sign of d is taken a cycle early, so that |d| - spread needs one adder after a register.
  for (genvar j = 0; j < 2; j++) begin : g_update_half
    logic [15:0]        mean;
    logic [15:0]        spread;
    logic [17:0]        rise_step;
    logic [17:0]        fall_step;
    logic signed [16:0] diff;
    logic signed [17:0] spread_step;
    logic               change;
    logic [15:0]        mean_next;
    logic [15:0]        spread_next;

    assign mean      = update_noise[32 * j + 16 +: 16];
    assign spread    = update_noise[32 * j +: 16];
    assign rise_step = {2'b00, update_mag[j]} - {2'b00, mean} - {2'b00, spread};
    assign fall_step = {2'b00, mean} - {2'b00, update_mag[j]} - {2'b00, spread};

    always_ff @(posedge clk) begin
      if (update_pipe[7]) begin
        diff        <= {1'b0, update_mag[j]} - {1'b0, mean};
        spread_step <= update_rise[j] ? rise_step : fall_step;
        change      <= update_eligible[j] & ~update_above[j];
      end
    end

    // No clamp is needed: the new mean lies between the old mean and mag, and the new
    // spread between the old spread and |d|.
    assign mean_next   = mean + 16'(diff >>> cfg_noise_alpha);
    assign spread_next = spread + 16'(spread_step >>> cfg_noise_alpha);

    assign update_word[32 * j +: 32] = change ? {mean_next, spread_next} : {mean, spread};
  end

  // PROFILE PORT
  // The port runs on the ungated memory clock, so that host reads and the hold handshake
  // are served while the datapath clock is stopped. A snapshot write that meets a host read
  // waits one cycle in the pending entry. One entry is enough because host reads come at most
  // once per SPI transfer and every pass ends with idle cycles that drain it.
  logic        snapshot_on;
  logic        snapshot_write;
  logic [7:0]  snapshot_addr;
  logic        profile_en;
  logic        profile_we;
  logic [7:0]  profile_addr;
  logic [15:0] profile_wdata;
  logic [15:0] profile_dout;
  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic [15:0] pending_data;
  logic [2:0]  host_read_pipe;
  logic [2:0]  host_read_zero;

  assign snapshot_write = winner_mag_valid & snapshot_on;
  assign snapshot_addr  = {winner_ring, winner_elec};

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_on   <= 1'b0;
      profile_burst <= 9'd0;
    end else if (bist_busy | abandon) begin
      snapshot_on <= 1'b0;
    end else if (select_done) begin
      snapshot_on <= winner_found & ~cfg_profile_hold;
    end else if ((step == RING_CENTROID) & centroid_done & snapshot_on) begin
      snapshot_on   <= 1'b0;
      profile_burst <= run_number;
    end
  end

  // The control registers below rest at en low, we high and empty pipes. They are loaded
  // while a request, a snapshot write or BIST is about, or while any of them is off its rest value.
  logic profile_access;
  logic profile_port_on;
  logic profile_write;
  logic profile_read_back;

  assign profile_access  = prof_rd_req | pending_valid | snapshot_write;
  assign profile_port_on = profile_access | bist_busy | profile_en | ~profile_we | prof_rd_valid
                         | (|host_read_pipe) | (|host_read_zero);

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      profile_en     <= 1'b0;
      profile_we     <= 1'b0;
      pending_valid  <= 1'b0;
      host_read_pipe <= 3'd0;
      host_read_zero <= 3'd0;
      prof_rd_valid  <= 1'b0;
    end else if (profile_port_on) begin
      profile_en     <= ~bist_busy & profile_access;
      profile_we     <= ~prof_rd_req;
      pending_valid  <= ~bist_busy & (prof_rd_req ? (pending_valid | snapshot_write)
                                                  : (pending_valid & snapshot_write));
      host_read_pipe <= {host_read_pipe[1:0], prof_rd_req};
      host_read_zero <= {host_read_zero[1:0], bist_busy};
      prof_rd_valid  <= host_read_pipe[2];
    end
  end

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_data <= 16'd0;
      hold_active  <= 1'b0;
    end else begin
      if (host_read_pipe[2]) begin
        prof_rd_data <= host_read_zero[2] ? 16'd0 : profile_rd_q;
      end
      hold_active <= cfg_profile_hold & (hold_active | ~snapshot_on);
    end
  end

  // Address and data go to the memory only when en rises in the next cycle, so they are
  // loaded for an access alone. The capture register loads on a host read return and
  // during BIST, which reads it two cycles after bist_ren.
  assign profile_write     = ~prof_rd_req & (pending_valid | snapshot_write);
  assign profile_read_back = host_read_pipe[1] | bist_busy;

  always_ff @(posedge clk_mem) begin
    if (snapshot_write & ~(prof_rd_req & pending_valid)) begin
      pending_addr <= snapshot_addr;
      pending_data <= winner_mag;
    end
    if (profile_access) begin
      profile_addr <= prof_rd_req ? prof_rd_addr : (pending_valid ? pending_addr : snapshot_addr);
    end
    if (profile_write) begin
      profile_wdata <= pending_valid ? pending_data : winner_mag;
    end
    if (profile_read_back) begin
      profile_rd_q <= profile_dout;
    end
  end

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(prof_rd_req && pending_valid && snapshot_write));
    end
  end

  assign profile_mem_en = profile_en;

  sram_profile u_profile (
    .clk       (clk_profile),
    .test_mode (test_mode),
    .en        (profile_en),
    .we        (profile_we),
    .addr      (profile_addr),
    .wdata     (profile_wdata),
    .rdata     (profile_dout),
    .bist_en   (bist_en),
    .bist_wen  (bist_wen & ~bist_addr[8]),
    .bist_ren  (bist_ren & ~bist_addr[8]),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({16{bist_pattern}})
  );

  // BUSY
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ~bist_busy & ((step != IDLE) | (step_next != IDLE) | tip_pending | tip_last_seen);
    end
  end

  // CONTROL CLOCK GATE
  // Each line opens the gate in every cycle in which one of the registers named at its end
  // can take a new value. winner_ring has no reset but loads on every edge, so the gate is
  // kept open while rst_n is low.
  logic control_en;

  assign control_en = ~rst_n
                    | tip_open_seen | tip_last_seen                                   // tip_open
                    | tip_open_seen | bist_busy | ~noise_valid                        // spoil_track, early_track
                    | tip_last_seen | bist_busy                                       // tip_spoiled, tip_early
                    | tip_last_seen | start_tip | start_spoiled                       // tip_pending
                    | tip_last_seen | (tip_age != 2'd3)                               // tip_age
                    | tip_last_seen | ring_go | abandon | bist_busy | ring_last_seen   // ring_pending
                    | ring_last_seen | (ring_age != 2'd3)                             // ring_age
                    | (step_next != step)                                             // step
                    | pass_start | (step_next != step)                                // pass_start
                    | bist_busy | (step == INIT)                                      // init_pending, noise_valid
                    | start_tip                                                       // run_hyp_en
                    | newer_burst | tip_last_seen                                     // newer_burst
                    | (step_next != step)                                             // read_mask
                    | (step_next != step) | read_issue                                // lane_elec
                    | (step_next != step) | read_paced                                // lane_limit, period_count
                    | noise_en | noise_fetch | init_write | update_write              // noise_en
                    | noise_we | init_write | update_write                            // noise_we
                    | (|noise_tag_valid) | noise_en                                   // noise_tag_valid
                    | (step_next != step) | init_write | noise_read                   // noise_elec, noise_pair, noise_done
                    | (step_next != step) | update_write                              // write_elec
                    | (|slice_score_en) | noise_tag_valid[2] | winner_pipe[1]         // slice_score_en
                    | scan_valid | (step == SELECT)                                   // scan_valid
                    | best_found | (step == SELECT)                                   // best_found
                    | win_strobe | select_done | start_spoiled | select_abort         // win_strobe
                    | start_spoiled | select_abort | select_done                       // win_valid to previous_winner
                    | winner_mag_valid | winner_pipe[5]                               // winner_mag_valid
                    | pass_start | winner_mag_valid                                   // winner_elec, u_peak_tracker
                    | winner_pipe[5]                                                  // winner_mag
                    | winner_ring | (step == RING)                                    // winner_ring
                    | peak_strobe | ((step == REREAD) & pass_drained)                 // peak_strobe, tip_peak_elec
                    | divider_start | centroid_step                                   // divider_start
                    | centroid_step | centroid_column | (centroid_phase != 2'd0)      // centroid_column, centroid_phase
                    | divider_active                                                  // u_divider
                    | report_push | centroid_step                                     // report_push, report_data
                    | bist_busy | abandon | select_done
                    | ((step == RING_CENTROID) & centroid_done & snapshot_on)         // snapshot_on, profile_burst
                    | busy | (step != IDLE) | (step_next != IDLE) | tip_pending | tip_last_seen;  // busy

  icg u_control_gate (
    .clk     (clk),
    .en      (control_en),
    .test_en (test_mode),
    .gclk    (clk_control)
  );

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(|det_rd_en && lane_cycle));
    end
  end

endmodule
