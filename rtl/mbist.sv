// March C- memory test of every memory through its BIST port.
module mbist #(
  parameter int NUM_HYP = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start_reg,
  input  logic                     start_pin,
  output logic                     bist_en,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [8:0]               bist_addr,
  output logic                     bist_pattern,
  input  logic [NUM_HYP-1:0][31:0] acc_rd_q,
  input  logic [63:0]              noise_rd_q,
  input  logic [15:0]              profile_rd_q,
  output logic                     busy,
  output logic                     done,
  output logic                     fail,
  output logic [6:0]               result
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // START
  // The synchronizer and the edge register reset high, so that a pin held
  // high through reset does not start a run at release.
  logic pin_sync;
  logic pin_last;
  logic start;

  sync2 #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_pin),
    .q     (pin_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b1;
    end else begin
      pin_last <= pin_sync;
    end
  end

  assign start = (start_reg | (pin_sync & ~pin_last)) & ~busy;

  // MARCH SEQUENCE
  // Elements 0 to 5 are {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}.
  logic       running;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       op_write;
  logic       op_pattern;
  logic       two_ops;
  logic       descending;
  logic       address_last;
  logic       address_done;
  logic [1:0] drain_count;

  assign two_ops      = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign op_write     = (element == 3'd0) | second_op;
  assign op_pattern   = op_write ? element[0] : ~element[0];
  assign address_last = descending ? (address == 9'd0) : (address == 9'd511);
  assign address_done = ~two_ops | second_op;

  // The sequence registers have no holds inside one enable, so that they share a clock gate that
  // is open only during a run. At rest each next value equals the register, as test mode opens the gate.
  logic element_end;

  assign element_end = running & address_done & address_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      running     <= 1'b0;
      element     <= '0;
      second_op   <= 1'b0;
      drain_count <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      running     <= 1'b1;
      element     <= '0;
      second_op   <= 1'b0;
      drain_count <= '0;
    end else if (busy) begin
      busy        <= running | (busy & (drain_count != DRAIN_CYCLES));
      running     <= running & ~(element_end & (element == LAST_ELEMENT));
      element     <= element + 3'(element_end & (element != LAST_ELEMENT));
      second_op   <= running & ~address_done;
      drain_count <= drain_count + 2'(busy & ~running);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (start) begin
      address <= '0;
    end else if (running && address_done) begin
      if (!address_last) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end else if (element != LAST_ELEMENT) begin
        address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
      end
    end
  end

  assign bist_en = busy;

  // MEMORY PORT
  // The port and compare registers settle to fixed values before busy falls, and the address
  // register already equals the address counter, so they are loaded only while busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= 1'b0;
    end else if (busy) begin
      bist_wen     <= running & op_write;
      bist_ren     <= running & ~op_write;
      bist_addr    <= address;
      bist_pattern <= op_pattern;
    end
  end

  // COMPARE
  // Read data is in the capture registers at the memory pins two cycles
  // after bist_ren. The profile memory only sees addresses below 256.
  logic       check_1;
  logic       check_2;
  logic       profile_check_1;
  logic       profile_check_2;
  logic       expect_1;
  logic       expect_2;
  logic [6:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1         <= 1'b0;
      check_2         <= 1'b0;
      profile_check_1 <= 1'b0;
      profile_check_2 <= 1'b0;
      expect_1        <= 1'b0;
      expect_2        <= 1'b0;
    end else if (busy) begin
      check_1         <= bist_ren;
      check_2         <= check_1;
      profile_check_1 <= bist_ren & ~bist_addr[8];
      profile_check_2 <= profile_check_1;
      expect_1        <= bist_pattern;
      expect_2        <= expect_1;
    end
  end

  always_comb begin
    mismatch = '0;
    for (int h = 0; h < NUM_HYP; h++) begin
      mismatch[h] = check_2 & (acc_rd_q[h] != {32{expect_2}});
    end
    mismatch[5] = check_2 & (noise_rd_q != {64{expect_2}});
    mismatch[6] = profile_check_2 & (profile_rd_q != {16{expect_2}});
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (start) begin
      result <= '0;
    end else if (busy) begin
      result <= result | mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (busy && !running && drain_count == DRAIN_CYCLES) begin
      done <= 1'b1;
      fail <= |result;
    end
  end

endmodule
