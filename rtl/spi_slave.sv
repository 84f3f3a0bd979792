// SPI slave port

module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_ok,
  input  logic        dp_ready
);

  localparam logic [5:0] EDGE_COMMAND = 6'd15;
  localparam logic [5:0] EDGE_READY = 6'd22;
  localparam logic [5:0] EDGE_LOAD = 6'd23;
  localparam logic [5:0] EDGE_LAST = 6'd55;
  localparam logic [5:0] EDGE_DONE = 6'd56;

  logic        shift_rst_n;
  logic [5:0]  edge_q;
  logic [31:0] shift_q;
  logic        cmd_read_q;
  logic [14:0] cmd_addr_q;
  logic [31:0] wdata_q;
  logic        req_toggle_q;

  logic        ack_sync;
  logic        dp_ready_sync;
  logic        bank_up_sync;
  logic        answered;
  logic        last_write;
  logic        ready;

  logic        req_sync;
  logic        req_seen_q;
  logic        req_new;
  logic        req_valid_q;
  logic        req_write_q;
  logic [14:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        pending_write_q;
  logic        ack_toggle_q;
  logic        bank_up_q;
  logic        read_ok_q;
  logic        write_ok_q;
  logic [31:0] rdata_q;

  // The shifter and the bit counter are cleared while spi_cs_n is high. SPI_SCK
  // does not run between transfers, so the clear is asynchronous and has no
  // synchronizer. In test mode only rst_n clears them.
  assign shift_rst_n = chip_rst_n & (test_mode | ~spi_cs_n);

  // Status bits
  assign answered = (ack_sync == req_toggle_q);
  assign last_write = bank_up_sync & answered & write_ok_q;
  assign ready = bank_up_sync & answered & read_ok_q;

  // Count edges
  always_ff @(posedge spi_sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      edge_q <= '0;
    end else if (edge_q != EDGE_DONE) begin
      edge_q <= edge_q + 6'd1;
    end
  end

  // Shift MOSI in and MISO out
  always_ff @(posedge spi_sck or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_q <= '0;
    end else begin
      case (edge_q)
        EDGE_COMMAND: shift_q <= {4'b1010, 1'b0, last_write, dp_ready_sync, 1'b0, 24'd0};
        EDGE_READY:   shift_q <= {ready, shift_q[29:0], spi_mosi};
        EDGE_LOAD:    shift_q <= (cmd_read_q && shift_q[31]) ? rdata_q : 32'd0;
        default:      shift_q <= {shift_q[30:0], spi_mosi};
      endcase
    end
  end

  assign spi_miso = shift_q[31];

  // Hold the command and the write data for the core side. They stay stable
  // until the next transfer reaches its command edge, long after the answer.
  always_ff @(posedge spi_sck) begin
    if (edge_q == EDGE_COMMAND) begin
      cmd_read_q <= shift_q[14];
      cmd_addr_q <= {shift_q[13:0], spi_mosi};
    end
    if (edge_q == EDGE_LAST && !cmd_read_q) begin
      wdata_q <= {shift_q[30:0], spi_mosi};
    end
  end

  // Toggle for each request
  always_ff @(posedge spi_sck or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      req_toggle_q <= 1'b0;
    end else if ((edge_q == EDGE_COMMAND && shift_q[14]) ||
                 (edge_q == EDGE_LAST && !cmd_read_q)) begin
      req_toggle_q <= ~req_toggle_q;
    end
  end

  // Synchronize the answer and the status into SPI_SCK
  sync_2ff u_sync_ack (
    .clk  (spi_sck),
    .rst_n(chip_rst_n),
    .d    (ack_toggle_q),
    .q    (ack_sync)
  );

  sync_2ff u_sync_dp_ready (
    .clk  (spi_sck),
    .rst_n(chip_rst_n),
    .d    (dp_ready),
    .q    (dp_ready_sync)
  );

  sync_2ff u_sync_bank_up (
    .clk  (spi_sck),
    .rst_n(chip_rst_n),
    .d    (bank_up_q),
    .q    (bank_up_sync)
  );

  // Synchronize the request into CORE_CLK
  sync_2ff u_sync_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle_q),
    .q    (req_sync)
  );

  assign req_new = req_sync ^ req_seen_q;

  // Copy the command into CORE_CLK registers in the cycle after the
  // synchronized request, so that the register bank decodes it from core
  // registers. This keeps every path out of the SPI_SCK registers to one
  // register stage, also in capture mode, where both run on CORE_CLK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      req_addr_q  <= '0;
      req_wdata_q <= '0;
    end else begin
      req_valid_q <= req_new;
      if (req_new) begin
        req_write_q <= ~cmd_read_q;
        req_addr_q  <= cmd_addr_q;
        req_wdata_q <= wdata_q;
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;

  // Track the request and return the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q      <= 1'b0;
      pending_write_q <= 1'b0;
      ack_toggle_q    <= 1'b0;
      bank_up_q       <= 1'b0;
      read_ok_q       <= 1'b1;
      write_ok_q      <= 1'b0;
      rdata_q         <= '0;
    end else begin
      bank_up_q  <= 1'b1;
      req_seen_q <= req_sync;
      if (req_valid) begin
        pending_write_q <= req_write;
      end
      if (rsp_valid) begin
        ack_toggle_q <= ~ack_toggle_q;
        if (pending_write_q) begin
          write_ok_q <= rsp_ok;
        end else begin
          read_ok_q <= rsp_ok;
          rdata_q   <= rsp_rdata;
        end
      end
    end
  end

endmodule
