// SPI mode 0 target that turns each transfer into one register request in clk_core.
module spi_target (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        clk_host,
  input  logic        rst_core_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  output logic        core_busy
);

  localparam logic [5:0] READ_CAPTURE  = 6'd7;   // count before the 8th rising edge
  localparam logic [5:0] WRITE_CAPTURE = 6'd39;  // count before the 40th rising edge
  localparam logic [5:0] DATA_PHASE    = 6'd16;
  localparam logic [5:0] LAST_BIT      = 6'd48;

  // SHIFT LOGIC RESET
  logic shift_rst_n;

  assign shift_rst_n = rst_n & ~spi_cs_n;

  // RECEIVE SHIFT
  logic [5:0]  bit_count;
  logic [7:0]  header;
  logic [30:0] data_shift;
  logic        read_capture;
  logic        write_capture;

  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      header    <= '0;
    end else begin
      if (bit_count != LAST_BIT) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < 6'd8) begin
        header <= {header[6:0], spi_mosi};
      end
    end
  end

  always_ff @(posedge spi_sclk) begin
    data_shift <= {data_shift[29:0], spi_mosi};
  end

  assign read_capture  = (bit_count == READ_CAPTURE) & header[6];
  assign write_capture = (bit_count == WRITE_CAPTURE) & ~header[7];

  // HOLDING REGISTERS
  // These are kept out of the cs_n reset so that cs_n rising right after the
  // last bit cannot lose a request that the core has not yet picked up.
  logic        hold_write;
  logic [6:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        req_toggle;

  always_ff @(posedge spi_sclk) begin
    if (read_capture) begin
      hold_write <= 1'b0;
      hold_addr  <= {header[5:0], spi_mosi};
    end else if (write_capture) begin
      hold_write <= 1'b1;
      hold_addr  <= header[6:0];
      hold_wdata <= {data_shift, spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (read_capture | write_capture) begin
      req_toggle <= ~req_toggle;
    end
  end

  // CORE SIDE REQUEST
  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle_count;
  logic       settled;
  logic       new_request;

  sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req_toggle),
    .q     (toggle_sync)
  );

  // The toggle can have moved while the core was in reset, so the edge
  // detector only tracks it until the synchronizer output is valid.
  assign settled     = settle_count == 2'd3;
  assign new_request = settled & (toggle_sync != toggle_seen);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= '0;
      toggle_seen  <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      toggle_seen <= toggle_sync;
    end
  end

  // The request and response registers change only in a cycle with core_busy high, so they run
  // on clk_host. The synchronizer and the edge detector sample every cycle and stay on clk.
  assign core_busy = new_request | req_valid | rsp_valid;

  always_ff @(posedge clk_host or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr  <= '0;
    end else begin
      req_valid <= new_request;
      if (new_request) begin
        req_write <= hold_write;
        req_addr  <= hold_addr;
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (new_request) begin
      req_wdata <= hold_wdata;
    end
  end

  // READ RESPONSE
  logic [31:0] rsp_hold;

  always_ff @(posedge clk_host or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rsp_hold <= '0;
    end else if (rsp_valid) begin
      rsp_hold <= rsp_rdata;
    end
  end

  // TRANSMIT SHIFT
  // rsp_hold is loaded about 800 ns before the data phase starts, so it is
  // stable when the falling edge after the 16th rising edge samples it.
  logic [31:0] miso_shift;

  always_ff @(negedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_shift <= '0;
    end else if (header[7] && bit_count == DATA_PHASE) begin
      miso_shift <= rsp_hold;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[31];

endmodule
