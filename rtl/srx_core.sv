// Core of the stylus receiver: receiver, lane tiles, detector, slot loop, host interface and BIST.
module srx_core #(
  parameter int NUM_HYP = 4
) (
  input  logic        osc_clk,
  input  logic        rst_n,
  input  logic        afe_clk,
  input  logic [11:0] afe_data,
  input  logic        afe_valid,
  input  logic        afe_frame,
  output logic        afe_conv_clk,
  output logic        afe_run,
  output logic [2:0]  afe_gain,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CLOCKS AND RESETS
  logic               clk_core;
  logic               clk_dp;
  logic [NUM_HYP-1:0] clk_hyp;
  logic               clk_host;
  logic               clk_half;
  logic               rst_core_n;
  logic               rst_dp_n;
  logic               rst_half_n;
  logic               rst_afe_n;
  logic               root_en;
  logic [NUM_HYP-1:0] hyp_gate_en;
  logic [NUM_HYP-1:0] clk_acc;
  logic               clk_noise;
  logic               clk_profile;
  logic [NUM_HYP-1:0] acc_clk_en;
  logic               noise_clk_en;
  logic               profile_clk_en;
  logic               noise_mem_en;
  logic               profile_mem_en;
  logic               host_clk_en;

  // CONFIGURATION
  logic               cfg_run;
  logic               cfg_afe_run;
  logic               cfg_locked;
  logic               cfg_dp_reset;
  logic               cfg_afe_reset;
  logic               cfg_profile_hold;
  logic [2:0]         cfg_lock_hyp;
  logic [2:0]         cfg_afe_gain;
  logic [NUM_HYP-1:0] cfg_hyp_enable;
  logic [6:0]         cfg_rows;
  logic [2:0]         cfg_product_shift;
  logic [3:0]         cfg_noise_k;
  logic [2:0]         cfg_noise_alpha;
  logic [31:0]        cfg_noise_init;
  logic [23:0]        cfg_score_min;
  logic [15:0]        cfg_burst_period;
  logic               cfg_tip_start_wr;
  logic [15:0]        cfg_tip_start;
  logic [3:0]         cfg_tip_frames;
  logic [3:0]         cfg_ring_frames;
  logic [15:0]        cfg_ring_offset;
  logic [7:0]         cfg_kp;
  logic [7:0]         cfg_ki;
  logic [NUM_HYP-1:0][23:0] cfg_nco_step;
  logic               bist_start_reg;

  // RECEIVER TO SLOT LOOP AND BROADCAST
  logic               smp_valid;
  logic [11:0]        smp_data;
  logic [6:0]         smp_elec;
  logic               smp_restart;
  logic               rx_active;
  logic               rx_afe_reset;
  logic               err_frame;
  logic               err_overflow;

  // SLOT LOOP TAGS
  logic               tag_tip;
  logic               tag_ring;
  logic               tag_first;
  logic               tag_bank;
  logic               tag_burst_start;
  logic               tag_tip_last;
  logic               tag_ring_last;

  // BROADCAST TO LANES AND DETECTOR
  logic               bc_valid;
  logic [NUM_HYP-1:0][11:0] bc_data;
  logic [NUM_HYP-1:0][6:0]  bc_elec;
  logic               bc_tip;
  logic               bc_ring;
  logic               bc_first;
  logic               bc_bank;
  logic               bc_burst_start;
  logic               bc_tip_last;
  logic               bc_ring_last;

  // BURST STATE
  logic [8:0]         burst_number;
  logic [NUM_HYP-1:0] burst_hyp_en;
  logic               burst_locked;
  logic               burst_invalid;
  logic               burst_active;
  logic [15:0]        loop_tip_start;
  logic [7:0]         loop_error;
  logic [23:0]        loop_integ;
  logic               loop_tracking;

  // LANE TILES
  logic [NUM_HYP-1:0][9:0]  nco_cos;
  logic [NUM_HYP-1:0][9:0]  nco_sin;
  logic [NUM_HYP-1:0][15:0] prod_i;
  logic [NUM_HYP-1:0][15:0] prod_q;
  logic [NUM_HYP-1:0]       acc_rd_en;
  logic [NUM_HYP-1:0][8:0]  acc_rd_addr;
  logic [NUM_HYP-1:0][31:0] acc_rd_data;
  logic [NUM_HYP-1:0]       acc_wr_en;
  logic [NUM_HYP-1:0][8:0]  acc_wr_addr;
  logic [NUM_HYP-1:0][31:0] acc_wr_data;
  logic [NUM_HYP-1:0][31:0] lane_rd_q;
  logic [NUM_HYP-1:0]       det_rd_en;
  logic [8:0]               det_rd_addr;

  // SLICES
  logic [NUM_HYP-1:0]       slice_load;
  logic [NUM_HYP-1:0]       slice_score_en;
  logic                     slice_score_clear;
  logic [NUM_HYP-1:0][15:0] slice_noise_mean;
  logic [NUM_HYP-1:0][15:0] slice_noise_spread;
  logic [NUM_HYP-1:0][15:0] slice_mag;
  logic [NUM_HYP-1:0]       slice_above;
  logic [NUM_HYP-1:0][23:0] slice_score;

  // DETECTOR RESULTS
  logic               det_busy;
  logic [NUM_HYP-1:0] det_hyp_busy;
  logic               win_strobe;
  logic               win_valid;
  logic [2:0]         win_hyp;
  logic               peak_strobe;
  logic [6:0]         tip_peak_elec;
  logic               report_push;
  logic [63:0]        report_data;
  logic               noise_valid;
  logic               hold_active;
  logic [8:0]         profile_burst;
  logic               prof_rd_req;
  logic [7:0]         prof_rd_addr;
  logic               prof_rd_valid;
  logic [15:0]        prof_rd_data;
  logic [63:0]        noise_rd_q;
  logic [15:0]        profile_rd_q;

  // HOST INTERFACE
  logic               req_valid;
  logic               req_write;
  logic [6:0]         req_addr;
  logic [31:0]        req_wdata;
  logic               rsp_valid;
  logic [31:0]        rsp_rdata;
  logic               report_pop;
  logic [63:0]        report_head;
  logic [3:0]         report_count;
  logic               report_drop;
  logic               spi_busy;
  logic               regfile_busy;
  logic               report_busy;

  // BIST
  logic               bist_en;
  logic               bist_wen;
  logic               bist_ren;
  logic [8:0]         bist_addr;
  logic               bist_pattern;
  logic               bist_busy;
  logic [6:0]         bist_result;

  clk_rst #(
    .NUM_HYP (NUM_HYP)
  ) u_clk_rst (
    .osc_clk        (osc_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .dp_reset       (cfg_dp_reset),
    .afe_reset      (cfg_afe_reset),
    .afe_run        (cfg_afe_run),
    .afe_clk        (afe_clk),
    .root_en        (root_en),
    .hyp_gate_en    (hyp_gate_en),
    .acc_clk_en     (acc_clk_en),
    .noise_clk_en   (noise_clk_en),
    .profile_clk_en (profile_clk_en),
    .host_clk_en    (host_clk_en),
    .clk_core       (clk_core),
    .clk_dp         (clk_dp),
    .clk_hyp        (clk_hyp),
    .clk_acc        (clk_acc),
    .clk_noise      (clk_noise),
    .clk_profile    (clk_profile),
    .clk_host       (clk_host),
    .clk_half       (clk_half),
    .rst_core_n     (rst_core_n),
    .rst_dp_n       (rst_dp_n),
    .rst_half_n     (rst_half_n),
    .rst_afe_n      (rst_afe_n)
  );

  // Gate enables are registered levels, so each gate opens one cycle ahead of its first edge.
  assign root_en     = rx_active | burst_active | det_busy | bist_busy | ~noise_valid;
  assign hyp_gate_en = burst_hyp_en | det_hyp_busy | {NUM_HYP{bist_busy}};

  // A memory ignores every clock edge without an access, so its gate opens for
  // the edges that carry one and for the whole BIST run.
  assign acc_clk_en     = acc_rd_en | acc_wr_en | {NUM_HYP{bist_en}};
  assign noise_clk_en   = noise_mem_en | bist_en;
  assign profile_clk_en = profile_mem_en | bist_en;

  // The host gate opens only in a cycle in which a register on clk_host loads,
  // so each host unit's busy output covers every load condition of its
  // registers on clk_host.
  assign host_clk_en = spi_busy | regfile_busy | report_busy;

  assign afe_conv_clk = clk_half;

  afe_rx u_afe_rx (
    .afe_clk      (afe_clk),
    .rst_afe_n    (rst_afe_n),
    .test_mode    (test_mode),
    .afe_data     (afe_data),
    .afe_valid    (afe_valid),
    .afe_frame    (afe_frame),
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .cfg_afe_run  (cfg_afe_run),
    .cfg_afe_gain (cfg_afe_gain),
    .afe_run      (afe_run),
    .afe_gain     (afe_gain),
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_elec     (smp_elec),
    .smp_restart  (smp_restart),
    .active       (rx_active),
    .afe_reset    (rx_afe_reset),
    .err_frame    (err_frame),
    .err_overflow (err_overflow)
  );

  slot_loop #(
    .NUM_HYP (NUM_HYP)
  ) u_slot_loop (
    .clk               (clk_core),
    .rst_n             (rst_dp_n),
    .rst_reg_n         (rst_core_n),
    .cfg_run           (cfg_run),
    .cfg_locked        (cfg_locked),
    .cfg_lock_hyp      (cfg_lock_hyp),
    .cfg_hyp_enable    (cfg_hyp_enable),
    .cfg_burst_period  (cfg_burst_period),
    .cfg_tip_start_wr  (cfg_tip_start_wr),
    .cfg_tip_start     (cfg_tip_start),
    .cfg_tip_frames    (cfg_tip_frames),
    .cfg_ring_frames   (cfg_ring_frames),
    .cfg_ring_offset   (cfg_ring_offset),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .smp_valid         (smp_valid),
    .smp_elec          (smp_elec),
    .smp_restart       (smp_restart),
    .err_frame         (err_frame),
    .err_overflow      (err_overflow),
    .afe_reset         (rx_afe_reset),
    .bist_busy         (bist_busy),
    .tag_tip           (tag_tip),
    .tag_ring          (tag_ring),
    .tag_first         (tag_first),
    .tag_bank          (tag_bank),
    .tag_burst_start   (tag_burst_start),
    .tag_tip_last      (tag_tip_last),
    .tag_ring_last     (tag_ring_last),
    .prod_i            (prod_i),
    .prod_q            (prod_q),
    .win_strobe        (win_strobe),
    .win_valid         (win_valid),
    .win_hyp           (win_hyp),
    .peak_strobe       (peak_strobe),
    .tip_peak_elec     (tip_peak_elec),
    .burst_number      (burst_number),
    .burst_hyp_en      (burst_hyp_en),
    .burst_locked      (burst_locked),
    .burst_invalid     (burst_invalid),
    .burst_active      (burst_active),
    .tip_start         (loop_tip_start),
    .loop_error        (loop_error),
    .loop_integ        (loop_integ),
    .tracking          (loop_tracking)
  );

  sample_bcast #(
    .NUM_HYP (NUM_HYP)
  ) u_bcast (
    .clk             (clk_dp),
    .rst_n           (rst_dp_n),
    .lane_on         (burst_hyp_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_elec        (smp_elec),
    .tag_tip         (tag_tip),
    .tag_ring        (tag_ring),
    .tag_first       (tag_first),
    .tag_bank        (tag_bank),
    .tag_burst_start (tag_burst_start),
    .tag_tip_last    (tag_tip_last),
    .tag_ring_last   (tag_ring_last),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_elec         (bc_elec),
    .bc_tip          (bc_tip),
    .bc_ring         (bc_ring),
    .bc_first        (bc_first),
    .bc_bank         (bc_bank),
    .bc_burst_start  (bc_burst_start),
    .bc_tip_last     (bc_tip_last),
    .bc_ring_last    (bc_ring_last)
  );

  // LANE TILES
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_tile

    nco u_nco (
      .clk            (clk_hyp[h]),
      .rst_n          (rst_dp_n),
      .step           (cfg_nco_step[h]),
      .bc_valid       (bc_valid),
      .bc_burst_start (bc_burst_start),
      .cos_out        (nco_cos[h]),
      .sin_out        (nco_sin[h])
    );

    corr_lane u_lane (
      .clk               (clk_hyp[h]),
      .rst_n             (rst_dp_n),
      .lane_en           (burst_hyp_en[h]),
      .cfg_product_shift (cfg_product_shift),
      .bc_valid          (bc_valid),
      .bc_data           (bc_data[h]),
      .bc_elec           (bc_elec[h]),
      .bc_tip            (bc_tip),
      .bc_ring           (bc_ring),
      .bc_first          (bc_first),
      .bc_bank           (bc_bank),
      .nco_cos           (nco_cos[h]),
      .nco_sin           (nco_sin[h]),
      .det_rd_en         (det_rd_en[h]),
      .det_rd_addr       (det_rd_addr),
      .acc_rd_en         (acc_rd_en[h]),
      .acc_rd_addr       (acc_rd_addr[h]),
      .acc_rd_data       (acc_rd_data[h]),
      .acc_wr_en         (acc_wr_en[h]),
      .acc_wr_addr       (acc_wr_addr[h]),
      .acc_wr_data       (acc_wr_data[h]),
      .rd_q              (lane_rd_q[h]),
      .prod_i            (prod_i[h]),
      .prod_q            (prod_q[h])
    );

    sram_acc u_acc (
      .clk       (clk_acc[h]),
      .test_mode (test_mode),
      .rd_en     (acc_rd_en[h]),
      .rd_addr   (acc_rd_addr[h]),
      .rd_data   (acc_rd_data[h]),
      .wr_en     (acc_wr_en[h]),
      .wr_addr   (acc_wr_addr[h]),
      .wr_data   (acc_wr_data[h]),
      .bist_en   (bist_en),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_pattern}})
    );

    det_slice u_slice (
      .clk          (clk_hyp[h]),
      .rst_n        (rst_dp_n),
      .cfg_noise_k  (cfg_noise_k),
      .rd_q         (lane_rd_q[h]),
      .load         (slice_load[h]),
      .noise_mean   (slice_noise_mean[h]),
      .noise_spread (slice_noise_spread[h]),
      .score_clear  (slice_score_clear),
      .score_en     (slice_score_en[h]),
      .mag          (slice_mag[h]),
      .above        (slice_above[h]),
      .score        (slice_score[h])
    );

  end

  detector #(
    .NUM_HYP (NUM_HYP)
  ) u_detector (
    .clk                (clk_dp),
    .clk_mem            (clk_core),
    .clk_noise          (clk_noise),
    .clk_profile        (clk_profile),
    .rst_n              (rst_dp_n),
    .test_mode          (test_mode),
    .cfg_rows           (cfg_rows),
    .cfg_noise_alpha    (cfg_noise_alpha),
    .cfg_noise_init     (cfg_noise_init),
    .cfg_score_min      (cfg_score_min),
    .cfg_profile_hold   (cfg_profile_hold),
    .bc_valid           (bc_valid),
    .bc_tip             (bc_tip),
    .bc_ring            (bc_ring),
    .bc_tip_last        (bc_tip_last),
    .bc_ring_last       (bc_ring_last),
    .bc_bank            (bc_bank),
    .burst_number       (burst_number),
    .burst_hyp_en       (burst_hyp_en),
    .burst_locked       (burst_locked),
    .burst_invalid      (burst_invalid),
    .det_rd_en          (det_rd_en),
    .det_rd_addr        (det_rd_addr),
    .slice_load         (slice_load),
    .slice_score_en     (slice_score_en),
    .slice_score_clear  (slice_score_clear),
    .slice_noise_mean   (slice_noise_mean),
    .slice_noise_spread (slice_noise_spread),
    .slice_mag          (slice_mag),
    .slice_above        (slice_above),
    .slice_score        (slice_score),
    .busy               (det_busy),
    .hyp_busy           (det_hyp_busy),
    .win_strobe         (win_strobe),
    .win_valid          (win_valid),
    .win_hyp            (win_hyp),
    .peak_strobe        (peak_strobe),
    .tip_peak_elec      (tip_peak_elec),
    .report_push        (report_push),
    .report_data        (report_data),
    .noise_valid        (noise_valid),
    .hold_active        (hold_active),
    .profile_burst      (profile_burst),
    .prof_rd_req        (prof_rd_req),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_data       (prof_rd_data),
    .bist_en            (bist_en),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_busy          (bist_busy),
    .noise_rd_q         (noise_rd_q),
    .profile_rd_q       (profile_rd_q),
    .noise_mem_en       (noise_mem_en),
    .profile_mem_en     (profile_mem_en)
  );

  // HOST INTERFACE
  spi_target u_spi (
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .clk       (clk_core),
    .clk_host  (clk_host),
    .rst_core_n(rst_core_n),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata),
    .core_busy (spi_busy)
  );

  regfile #(
    .NUM_HYP (NUM_HYP)
  ) u_regfile (
    .clk                (clk_core),
    .clk_host           (clk_host),
    .rst_n              (rst_core_n),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_rdata          (rsp_rdata),
    .host_busy          (regfile_busy),
    .cfg_run            (cfg_run),
    .cfg_afe_run        (cfg_afe_run),
    .cfg_locked         (cfg_locked),
    .cfg_dp_reset       (cfg_dp_reset),
    .cfg_afe_reset      (cfg_afe_reset),
    .cfg_profile_hold   (cfg_profile_hold),
    .cfg_lock_hyp       (cfg_lock_hyp),
    .cfg_afe_gain       (cfg_afe_gain),
    .cfg_hyp_enable     (cfg_hyp_enable),
    .cfg_rows           (cfg_rows),
    .cfg_product_shift  (cfg_product_shift),
    .cfg_noise_k        (cfg_noise_k),
    .cfg_noise_alpha    (cfg_noise_alpha),
    .cfg_noise_init     (cfg_noise_init),
    .cfg_score_min      (cfg_score_min),
    .cfg_burst_period   (cfg_burst_period),
    .cfg_tip_start_wr   (cfg_tip_start_wr),
    .cfg_tip_start      (cfg_tip_start),
    .cfg_tip_frames     (cfg_tip_frames),
    .cfg_ring_frames    (cfg_ring_frames),
    .cfg_ring_offset    (cfg_ring_offset),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_nco_step       (cfg_nco_step),
    .bist_start_reg     (bist_start_reg),
    .loop_tip_start     (loop_tip_start),
    .loop_error         (loop_error),
    .loop_integ         (loop_integ),
    .loop_tracking      (loop_tracking),
    .burst_number       (burst_number),
    .win_strobe         (win_strobe),
    .win_valid          (win_valid),
    .win_hyp            (win_hyp),
    .noise_valid        (noise_valid),
    .hold_active        (hold_active),
    .profile_burst      (profile_burst),
    .prof_rd_req        (prof_rd_req),
    .prof_rd_addr       (prof_rd_addr),
    .prof_rd_valid      (prof_rd_valid),
    .prof_rd_data       (prof_rd_data),
    .report_pop         (report_pop),
    .report_head        (report_head),
    .report_count       (report_count),
    .report_drop        (report_drop),
    .err_frame          (err_frame),
    .err_overflow       (err_overflow),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_result        (bist_result),
    .irq_n              (irq_n)
  );

  report_fifo u_report_fifo (
    .clk       (clk_host),
    .rst_n     (rst_dp_n),
    .push      (report_push),
    .push_data (report_data),
    .pop       (report_pop),
    .head      (report_head),
    .count     (report_count),
    .drop      (report_drop),
    .busy      (report_busy)
  );

  mbist #(
    .NUM_HYP (NUM_HYP)
  ) u_mbist (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .start_reg      (bist_start_reg),
    .start_pin      (bist_start),
    .bist_en        (bist_en),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .acc_rd_q       (lane_rd_q),
    .noise_rd_q     (noise_rd_q),
    .profile_rd_q   (profile_rd_q),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .result         (bist_result)
  );

  // Scan chains are stitched after placement; the outputs stay low until then.
  assign scan_out = 4'b0000;

endmodule
