// Core clock, half-rate AFE clock, the datapath, memory and host clock gates and the reset synchronizers.
module clk_rst #(
  parameter int NUM_HYP = 5
) (
  input  logic               osc_clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               dp_reset,
  input  logic               afe_reset,
  input  logic               afe_run,
  input  logic               afe_clk,
  input  logic               root_en,
  input  logic [NUM_HYP-1:0] hyp_gate_en,
  input  logic [NUM_HYP-1:0] acc_clk_en,
  input  logic               noise_clk_en,
  input  logic               profile_clk_en,
  input  logic               host_clk_en,
  output logic               clk_core,
  output logic               clk_dp,
  output logic [NUM_HYP-1:0] clk_hyp,
  output logic [NUM_HYP-1:0] clk_acc,
  output logic               clk_noise,
  output logic               clk_profile,
  output logic               clk_host,
  output logic               clk_half,
  output logic               rst_core_n,
  output logic               rst_dp_n,
  output logic               rst_half_n,
  output logic               rst_afe_n
);

  // CORE CLOCK AND RESET
  assign clk_core = osc_clk;

  reset_sync u_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // DATAPATH RESET
  // One flop is enough here because DP_RESET is already a clk_core register.
  logic dp_release;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_release <= 1'b0;
    end else begin
      dp_release <= ~dp_reset;
    end
  end

  assign rst_dp_n = test_mode ? rst_n : dp_release;

  // HALF-RATE CLOCK
  logic half_div;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_div <= 1'b0;
    end else begin
      half_div <= ~half_div;
    end
  end

  clk_mux u_half_mux (
    .clk0    (half_div),
    .clk1    (osc_clk),
    .sel     (test_mode),
    .clk_out (clk_half)
  );

  reset_sync u_half_sync (
    .clk        (clk_half),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_half_n)
  );

  // AFE RESET
  // The soft resets and a stopped AFE are merged in a register first to keep glitches off the
  // asynchronous clear. It resets high, as AFE_RUN resets low. Test mode masks that register
  // because it shifts with the scan chain.
  logic afe_hold;
  logic afe_clear_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      afe_hold <= 1'b1;
    end else begin
      afe_hold <= afe_reset | dp_reset | ~afe_run;
    end
  end

  assign afe_clear_n = rst_n & (test_mode | ~afe_hold);

  reset_sync u_afe_sync (
    .clk        (afe_clk),
    .rst_n      (afe_clear_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_afe_n)
  );

  // CLOCK GATES
  icg u_root_gate (
    .clk     (clk_core),
    .en      (root_en),
    .test_en (test_mode),
    .gclk    (clk_dp)
  );

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
    icg u_hyp_gate (
      .clk     (clk_dp),
      .en      (hyp_gate_en[h]),
      .test_en (test_mode),
      .gclk    (clk_hyp[h])
    );
  end

  // MEMORY CLOCK GATES
  // Each memory's clock runs only in cycles with an access or during BIST. They
  // sit here, next to the clock entry, so that the long branch out to each
  // memory is gated too.
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_acc
    icg u_acc_gate (
      .clk     (clk_core),
      .en      (acc_clk_en[h]),
      .test_en (test_mode),
      .gclk    (clk_acc[h])
    );
  end

  icg u_noise_gate (
    .clk     (clk_core),
    .en      (noise_clk_en),
    .test_en (test_mode),
    .gclk    (clk_noise)
  );

  icg u_profile_gate (
    .clk     (clk_core),
    .en      (profile_clk_en),
    .test_en (test_mode),
    .gclk    (clk_profile)
  );

  // HOST CLOCK GATE
  // The gate also stays open while the core or datapath reset is held, so
  // that a simulation that starts in reset gives the host registers a clock
  // edge to take their reset values on.
  icg u_host_gate (
    .clk     (clk_core),
    .en      (host_clk_en | ~rst_core_n | ~dp_release),
    .test_en (test_mode),
    .gclk    (clk_host)
  );

endmodule
