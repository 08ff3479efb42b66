// Two register stages that carry each sample and its tags from the receiver to the lane tiles.
module sample_bcast #(
  parameter int NUM_HYP = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NUM_HYP-1:0]       lane_on,
  input  logic                     smp_valid,
  input  logic [11:0]              smp_data,
  input  logic [6:0]               smp_elec,
  input  logic                     tag_tip,
  input  logic                     tag_ring,
  input  logic                     tag_first,
  input  logic                     tag_bank,
  input  logic                     tag_burst_start,
  input  logic                     tag_tip_last,
  input  logic                     tag_ring_last,
  output logic                     bc_valid,
  output logic [NUM_HYP-1:0][11:0] bc_data,
  output logic [NUM_HYP-1:0][6:0]  bc_elec,
  output logic                     bc_tip,
  output logic                     bc_ring,
  output logic                     bc_first,
  output logic                     bc_bank,
  output logic                     bc_burst_start,
  output logic                     bc_tip_last,
  output logic                     bc_ring_last
);

  logic        stage_valid;
  logic [11:0] stage_data;
  logic [6:0]  stage_elec;

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= smp_valid;
    end
  end

  // The receiver changes its sample only with a pop, and the pop is followed by smp_valid,
  // so loading on a valid sample gives the same values in every cycle.
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      stage_data <= smp_data;
      stage_elec <= smp_elec;
    end
  end

  // STAGE 2
  // The pulse tags are high only with a valid sample, and the bank is a level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid       <= 1'b0;
      bc_tip         <= 1'b0;
      bc_ring        <= 1'b0;
      bc_first       <= 1'b0;
      bc_burst_start <= 1'b0;
      bc_tip_last    <= 1'b0;
      bc_ring_last   <= 1'b0;
    end else if (stage_valid || bc_valid) begin
      bc_valid       <= stage_valid;
      bc_tip         <= tag_tip;
      bc_ring        <= tag_ring;
      bc_first       <= tag_first;
      bc_burst_start <= tag_burst_start;
      bc_tip_last    <= tag_tip_last;
      bc_ring_last   <= tag_ring_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_bank <= 1'b0;
    end else begin
      bc_bank <= tag_bank;
    end
  end

  // Each lane has its own copy, loaded only while its hypothesis is enabled, so that the bus to a
  // gated lane stands still. The enables change with the tag of a tip window's first sample, a
  // cycle before that sample loads here.
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_lane
    always_ff @(posedge clk) begin
      if (stage_valid && lane_on[h]) begin
        bc_data[h] <= stage_data;
        bc_elec[h] <= stage_elec;
      end
    end
  end

endmodule
