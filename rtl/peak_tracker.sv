// Running peak and neighbours of the row and column axes of one window.
module peak_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [6:0]  elec,
  input  logic [15:0] mag,
  input  logic [6:0]  rows,
  output logic [6:0]  row_peak,
  output logic [15:0] row_m0,
  output logic [15:0] row_left,
  output logic [15:0] row_right,
  output logic [6:0]  col_peak,
  output logic [15:0] col_m0,
  output logic [15:0] col_left,
  output logic [15:0] col_right
);

  logic        axis_first;
  logic [15:0] previous;
  logic        right_pending;

  assign axis_first = (elec == 7'd0) | (elec == rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_pending <= 1'b0;
    end else if (clear) begin
      right_pending <= 1'b0;
    end else if (valid) begin
      right_pending <= axis_first | (mag > col_m0);
    end
  end

  // Electrodes arrive in order, rows first, so the working set follows the rows
  // until electrode R and then the columns; it is copied to the row set at the switch.
  // Each group loads only when it changes. The clear is a mask on the data rather than a
  // reset branch, because synthesis maps a reset branch to a synchronous reset and drops
  // the clock gate.
  logic        row_switch;
  logic        col_restart;
  logic        col_new_peak;
  logic        col_right_take;
  logic        row_load;
  logic        col_load;
  logic        col_right_load;
  logic        keep;
  logic [6:0]  col_peak_next;
  logic [15:0] col_m0_next;
  logic [15:0] col_left_next;

  assign row_switch     = valid & (elec == rows);
  assign col_restart    = valid & axis_first;
  assign col_new_peak   = valid & ~axis_first & (mag > col_m0);
  assign col_right_take = keep & valid & ~axis_first & ~(mag > col_m0) & right_pending;
  assign row_load       = clear | row_switch;
  assign col_load       = clear | col_restart | col_new_peak;
  assign col_right_load = col_load | col_right_take;
  assign keep           = ~clear;

  assign col_peak_next = elec & {7{keep}};
  assign col_m0_next   = mag & {16{keep}};
  assign col_left_next = previous & {16{keep & ~axis_first}};

  always_ff @(posedge clk) begin
    if (valid && keep) begin
      previous <= mag;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_peak  <= col_peak & {7{keep}};
      row_m0    <= col_m0 & {16{keep}};
      row_left  <= col_left & {16{keep}};
      row_right <= col_right & {16{keep}};
    end
  end

  always_ff @(posedge clk) begin
    if (col_load) begin
      col_peak <= col_peak_next;
      col_m0   <= col_m0_next;
      col_left <= col_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (col_right_load) begin
      col_right <= mag & {16{col_right_take}};
    end
  end

endmodule
