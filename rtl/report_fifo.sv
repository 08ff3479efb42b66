// Eight-entry report FIFO between the detector and the host registers.
module report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] head,
  output logic [3:0]  count,
  output logic        drop,
  output logic        busy
);

  logic [63:0] entries [8];
  logic [7:0]  occupied;  // entry i holds a report
  logic        empty;
  logic        full;
  logic        do_pop;
  logic        do_push;

  // ACCEPT
  // With the FIFO full, a pop in the same cycle frees the slot that the push
  // then takes, so the push is kept.
  assign empty   = ~occupied[0];
  assign full    = occupied[7];
  assign do_pop  = pop & ~empty;
  assign do_push = push & (~full | do_pop);
  assign drop    = push & full & ~do_pop;

  // Every register here loads only on a push or a pop, so busy can enable the
  // clock gate ahead of the FIFO.
  assign busy = push | pop;

  // STORAGE
  // The oldest report is always in entry 0 and a pop shifts the rest down,
  // so head comes straight from flops into the host read mux.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        below;
    logic        above;
    logic        land;
    logic [63:0] next_entry;

    if (i == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_below
      assign below = occupied[i - 1];
    end

    if (i == 7) begin : g_last
      assign above      = 1'b0;
      assign next_entry = '0;
    end else begin : g_above
      assign above      = occupied[i + 1];
      assign next_entry = entries[i + 1];
    end

    assign land = do_pop ? (occupied[i] & ~above) : (below & ~occupied[i]);

    always_ff @(posedge clk) begin
      if (do_push && land) begin
        entries[i] <= push_data;
      end else if (do_pop) begin
        entries[i] <= next_entry;
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      count    <= '0;
    end else if (do_push && !do_pop) begin
      occupied <= {occupied[6:0], 1'b1};
      count    <= count + 4'd1;
    end else if (do_pop && !do_push) begin
      occupied <= {1'b0, occupied[7:1]};
      count    <= count - 4'd1;
    end
  end

  assign head = empty ? '0 : entries[0];

endmodule
