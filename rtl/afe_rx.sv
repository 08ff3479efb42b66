// AFE receiver: input capture, clock-crossing FIFO and electrode framing.
module afe_rx (
  input  logic        afe_clk,
  input  logic        rst_afe_n,
  input  logic        test_mode,
  input  logic [11:0] afe_data,
  input  logic        afe_valid,
  input  logic        afe_frame,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        cfg_afe_run,
  input  logic [2:0]  cfg_afe_gain,
  output logic        afe_run,
  output logic [2:0]  afe_gain,
  input  logic        clk,
  input  logic        rst_n,
  output logic        smp_valid,
  output logic [11:0] smp_data,
  output logic [6:0]  smp_elec,
  output logic        smp_restart,
  output logic        active,
  output logic        afe_reset,
  output logic        err_frame,
  output logic        err_overflow
);

  localparam int DEPTH = 8;
  localparam int LINGER = 8;  // cycles the datapath clock stays on after the last pop

  function automatic logic [3:0] bin_to_gray(input logic [3:0] bin);
    bin_to_gray = bin ^ (bin >> 1);
  endfunction

  // FIFO STORAGE
  logic [12:0] fifo_mem [DEPTH];  // {frame, data}

  // WRITE SIDE
  logic        clk_rx;           // afe_clk, stopped while the write side is in reset
  logic [11:0] in_data;
  logic        in_valid;
  logic        in_frame;
  logic        core_up;          // read side out of reset, seen in clk_afe
  logic        wr_framed;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_afe;
  logic        fifo_full;
  logic        wr_request;
  logic        wr_push;
  logic        overflow_toggle;

  // READ SIDE
  logic        afe_up;           // write side out of reset, seen in clk_core
  logic        afe_ack;          // write side has seen the read side out of reset
  logic        rd_run;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_core;
  logic        fifo_empty;
  logic        rd_pop;
  logic        popped;
  logic [12:0] rd_word;
  logic        rd_frame;
  logic        hunting;          // waiting for a marker to restart electrode 0
  logic [6:0]  elec_count;
  logic        marker_lost;
  logic        marker_early;
  logic        emit;
  logic        overflow_sync;
  logic        overflow_seen;
  logic [3:0]  linger_count;

  // WRITE-SIDE CLOCK
  // The gate follows the write side's reset, which AFE_RUN low also holds. Its enable falls
  // asynchronously, which the gate's latch turns into a clean stop.
  icg u_clock_gate (
    .clk     (afe_clk),
    .en      (rst_afe_n),
    .test_en (test_mode),
    .gclk    (clk_rx)
  );

  // INPUT CAPTURE
  always_ff @(posedge clk_rx or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= afe_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    in_data  <= afe_data;
    in_frame <= afe_frame;
  end

  // RESET HANDSHAKE
  // Each side holds its pointer at zero while the other side is in reset. The read side also waits until the
  // write side has seen its release, because the AFE clock can stop during a core-side reset and leave a stale
  // write pointer that would replay old words.
  sync2 u_core_up (
    .clk   (clk_rx),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  sync2 u_afe_up (
    .clk   (clk),
    .rst_n (rst_afe_n),
    .d     (1'b1),
    .q     (afe_up)
  );

  sync2 u_afe_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (afe_ack)
  );

  assign rd_run    = afe_up & afe_ack;
  assign afe_reset = ~afe_up;

  // POINTER SYNCHRONIZERS
  for (genvar b = 0; b < 4; b++) begin : g_ptr_sync
    sync2 u_rd_sync (
      .clk   (clk_rx),
      .rst_n (rst_afe_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_afe[b])
    );

    sync2 u_wr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_core[b])
    );
  end

  // FIFO WRITE
  assign fifo_full  = wr_gray == {~rd_gray_afe[3:2], rd_gray_afe[1:0]};
  assign wr_request = core_up & in_valid & (in_frame | wr_framed);
  assign wr_push    = wr_request & ~fifo_full;

  always_ff @(posedge clk_rx or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      wr_framed       <= 1'b0;
      wr_bin          <= 4'd0;
      wr_gray         <= 4'd0;
      overflow_toggle <= 1'b0;
    end else if (!core_up) begin
      wr_framed       <= 1'b0;
      wr_bin          <= 4'd0;
      wr_gray         <= 4'd0;
    end else begin
      if (in_valid & in_frame) begin
        wr_framed <= 1'b1;
      end
      if (wr_push) begin
        wr_bin  <= wr_bin + 4'd1;
        wr_gray <= bin_to_gray(wr_bin + 4'd1);
      end
      if (wr_request & fifo_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (wr_push) begin
      fifo_mem[wr_bin[2:0]] <= {in_frame, in_data};
    end
  end

  // FIFO READ
  // A pop takes a two-cycle sample slot, whether the word is passed on or discarded.
  assign fifo_empty = rd_gray == wr_gray_core;
  assign rd_pop     = rd_run & ~fifo_empty & ~popped;
  assign rd_word    = fifo_mem[rd_bin[2:0]];
  assign rd_frame   = rd_word[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
      popped <= 1'b0;
    end else if (!rd_run) begin
      // Cleared once, so that the pointer's clock gate stays shut while the AFE is stopped.
      if (rd_bin != 4'd0 || popped) begin
        rd_bin <= 4'd0;
        rd_gray <= 4'd0;
        popped <= 1'b0;
      end
    end else begin
      popped <= rd_pop;
      if (rd_pop) begin
        rd_bin  <= rd_bin + 4'd1;
        rd_gray <= bin_to_gray(rd_bin + 4'd1);
      end
    end
  end

  // ELECTRODE COUNT AND MARKER CHECK
  assign marker_lost  = ~hunting & rd_frame & (elec_count == 7'd1);
  assign marker_early = ~hunting & rd_frame & (elec_count > 7'd1);
  assign emit         = rd_pop & (hunting ? rd_frame : ~marker_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting     <= 1'b1;
      elec_count  <= 7'd0;
      smp_valid   <= 1'b0;
      smp_restart <= 1'b0;
      err_frame   <= 1'b0;
    end else if (!rd_run) begin
      if (!hunting || elec_count != 7'd0) begin
        hunting    <= 1'b1;
        elec_count <= 7'd0;
      end
      smp_valid   <= 1'b0;
      smp_restart <= 1'b0;
      err_frame   <= 1'b0;
    end else begin
      smp_valid   <= emit;
      smp_restart <= emit & rd_frame & (hunting | marker_early);
      err_frame   <= rd_pop & (marker_lost | marker_early);
      if (rd_pop) begin
        if (marker_lost) begin
          hunting <= 1'b1;
        end else if (emit) begin
          hunting <= 1'b0;
        end
        if (emit & rd_frame) begin
          elec_count <= 7'd1;
        end else if (emit) begin
          elec_count <= elec_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      smp_data <= rd_word[11:0];
      smp_elec <= rd_frame ? 7'd0 : elec_count;
    end
  end

  // OVERFLOW EVENT
  sync2 u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  // The toggle returns to zero on a write-side reset, so a change is only an overflow once both sides run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      err_overflow  <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      err_overflow  <= rd_run & (overflow_sync ^ overflow_seen);
    end
  end

  // DATAPATH CLOCK REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linger_count <= 4'd0;
      active       <= 1'b0;
    end else begin
      // The first cycle after a pop is covered by the FIFO having been non-empty.
      if (rd_pop) begin
        linger_count <= 4'(LINGER - 1);
      end else if (linger_count != 4'd0) begin
        linger_count <= linger_count - 4'd1;
      end
      active <= (rd_run & ~fifo_empty) | (linger_count != 4'd0);
    end
  end

  // AFE OUTPUT REGISTERS
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      afe_run  <= 1'b0;
      afe_gain <= 3'd0;
    end else begin
      afe_run  <= cfg_afe_run;
      afe_gain <= cfg_afe_gain;
    end
  end

endmodule
