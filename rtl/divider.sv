// Restoring divider that produces a short quotient, one bit per cycle.
module divider #(
  parameter int DIVIDEND_WIDTH = 21,
  parameter int DIVISOR_WIDTH  = 17,
  parameter int QUOTIENT_WIDTH = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      active,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int SHIFTED_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH - 1;
  localparam int STEP_WIDTH    = (SHIFTED_WIDTH > DIVIDEND_WIDTH) ? SHIFTED_WIDTH + 1 : DIVIDEND_WIDTH + 1;
  localparam int COUNT_WIDTH   = $clog2(QUOTIENT_WIDTH + 1);

  // The caller guarantees dividend < divisor x 2^QUOTIENT_WIDTH, so the first trial
  // subtraction starts at the divisor shifted by QUOTIENT_WIDTH - 1.
  logic [DIVIDEND_WIDTH-1:0] remainder;
  logic [SHIFTED_WIDTH-1:0]  shifted;
  logic [COUNT_WIDTH-1:0]    steps_left;
  logic [STEP_WIDTH-1:0]     trial;

  assign trial = STEP_WIDTH'(remainder) - STEP_WIDTH'(shifted);

  // Every register below holds its value while active is low.
  assign active = start | done | (steps_left != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      done <= (steps_left == COUNT_WIDTH'(1));
      if (start) begin
        steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend;
      shifted   <= {divisor, {(QUOTIENT_WIDTH-1){1'b0}}};
      quotient  <= '0;
    end else if (steps_left != '0) begin
      if (!trial[STEP_WIDTH-1]) begin
        remainder <= trial[DIVIDEND_WIDTH-1:0];
      end
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], ~trial[STEP_WIDTH-1]};
      shifted  <= shifted >> 1;
    end
  end

endmodule
