// SPI write in test mode testbench

`timescale 1ns/1ps

module spi_test_mode_tb;

  localparam realtime CORE_PERIOD = 6.667;
  localparam realtime REF_PERIOD = 20.0;
  localparam realtime SPI_PERIOD = 40.0;
  localparam realtime SPI_LAUNCH = 5.0;
  localparam realtime TEST_INPUT_DELAY = 0.3 * CORE_PERIOD;
  localparam int EDGES = 56;
  localparam int RESET_CYCLES = 16;
  localparam int ANSWER_CYCLES = 32;

  localparam bit [14:0] ADDR_ID = 15'h0000;
  localparam bit [14:0] ADDR_TIME_SET_NS_LO = 15'h0013;
  localparam bit [31:0] ID_VALUE = 32'hBE61_0801;
  localparam bit [31:0] TEST_VALUE = 32'h5A3C_96E1;

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic spi_sck = 1'b0;
  // Start rst_n high so that the reset has a falling edge
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic sync_in = 1'b0;
  logic [3:0][1:0] rxd = '0;
  logic [3:0] crs_dv = '0;
  logic [3:0] rx_er = '0;
  wire [3:0][1:0] txd;
  wire [3:0] tx_en;
  wire sync_out;
  wire spi_miso;
  wire irq_n;

  beguinet dut (
    .rmii0_rxd(rxd[0]), .rmii0_crs_dv(crs_dv[0]), .rmii0_rx_er(rx_er[0]),
    .rmii0_txd(txd[0]), .rmii0_tx_en(tx_en[0]),
    .rmii1_rxd(rxd[1]), .rmii1_crs_dv(crs_dv[1]), .rmii1_rx_er(rx_er[1]),
    .rmii1_txd(txd[1]), .rmii1_tx_en(tx_en[1]),
    .rmii2_rxd(rxd[2]), .rmii2_crs_dv(crs_dv[2]), .rmii2_rx_er(rx_er[2]),
    .rmii2_txd(txd[2]), .rmii2_tx_en(tx_en[2]),
    .rmii3_rxd(rxd[3]), .rmii3_crs_dv(crs_dv[3]), .rmii3_rx_er(rx_er[3]),
    .rmii3_txd(txd[3]), .rmii3_tx_en(tx_en[3]),
    .sync_in(sync_in), .sync_out(sync_out),
    .spi_cs_n(spi_cs_n), .spi_sck(spi_sck), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n),
    .core_clk(core_clk), .ref_clk(ref_clk), .rst_n(rst_n),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  // Clocks, offset from each other to avoid coincident edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(REF_PERIOD / 2) ref_clk = ~ref_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // Shift one write on CORE_CLK in capture mode. The shifter ignores spi_cs_n in test mode and
  // counts from the first CORE_CLK edge after rst_n rises, so the frame is aligned to that
  // release and rst_n must still be low on entry.
  task automatic test_mode_write(input bit [14:0] address, input bit [31:0] data);
    bit [55:0] frame = {1'b0, address, 8'h00, data};
    int miso_high = 0;

    // Release the reset, then select and present the first bit
    @(posedge core_clk);
    #(TEST_INPUT_DELAY);
    rst_n = 1'b1;
    $display("spi test mode: rst_n released at %0t", $realtime);
    @(negedge core_clk);
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];

    // Shift on CORE_CLK, launching at the test input delay
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      @(posedge core_clk);
      if (spi_miso !== 1'b0) miso_high++;
      #(TEST_INPUT_DELAY);
      if (edge_index < EDGES - 1) spi_mosi = frame[54 - edge_index];
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    if (miso_high != 0) fail($sformatf("spi_miso not low on %0d of %0d CORE_CLK edges in test mode",
                                       miso_high, EDGES));
    $display("spi test mode: write of %08h to %04h shifted on %0d CORE_CLK edges, ended at %0t",
             data, address, EDGES, $realtime);
  endtask

  // Run one mode 0 read on spi_sck
  task automatic spi_read(input bit [14:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    bit [55:0] frame = {1'b1, address, 8'h00, 32'h0};
    logic [55:0] seen = '0;

    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    #(SPI_PERIOD);

    // Sample MISO before the chip reacts to the edge
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      spi_sck = 1'b1;
      seen[55 - edge_index] = spi_miso;
      #(SPI_LAUNCH);
      if (edge_index < EDGES - 1) spi_mosi = frame[54 - edge_index];
      #(SPI_PERIOD / 2 - SPI_LAUNCH);
      spi_sck = 1'b0;
      #(SPI_PERIOD / 2);
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
    status = seen[39:32];
    data = seen[31:0];
  endtask

  // Read a register and compare its value, then its status byte
  task automatic read_expect(string name, bit [14:0] address, bit [31:0] expected);
    logic [31:0] data;
    logic [7:0] status;

    $display("spi test mode: reading %s (%04h) on spi_sck", name, address);
    spi_read(address, data, status);
    $display("spi test mode: %s reads %08h, status %02h", name, data, status);
    if (data !== expected)
      fail($sformatf("register %s (%04h) reads %08h, expected %08h", name, address, data, expected));

    // Expect PATTERN, LAST_WRITE from the test mode write, and READY
    if ((status & 8'hFD) !== 8'hA5)
      fail($sformatf("status byte of the %s read is %02h, expected 1010_01x1", name, status));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset, and enter capture mode during the reset
    #(10.0);
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(TEST_INPUT_DELAY);
    test_mode = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    $display("spi test mode: rst_n low, test_mode 1, scan_en 0 (capture mode)");

    // Write the test value in capture mode
    test_mode_write(ADDR_TIME_SET_NS_LO, TEST_VALUE);

    // Let the write cross to CORE_CLK and its answer come back
    repeat (ANSWER_CYCLES) @(posedge core_clk);
    #(TEST_INPUT_DELAY);
    test_mode = 1'b0;
    $display("spi test mode: test_mode cleared at %0t after %0d CORE_CLK cycles, rst_n kept high",
             $realtime, ANSWER_CYCLES);
    #(2 * SPI_PERIOD);

    // Read back over functional SPI
    read_expect("TIME_SET_NS_LO", ADDR_TIME_SET_NS_LO, TEST_VALUE);
    read_expect("ID", ADDR_ID, ID_VALUE);

    if (errors == 0) $display("SPI TEST MODE PASS");
    else $display("SPI TEST MODE FAIL");
    $finish;
  end

endmodule
