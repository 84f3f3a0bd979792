// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 6.667;
  localparam realtime REF_PERIOD = 20.0;
  localparam realtime SPI_PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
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
  logic spi_running = 1'b1;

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

  // Run SPI_SCK during reset only, because the host stops it between transfers
  initial begin
    #(2.9);
    while (spi_running) #(SPI_PERIOD / 2) spi_sck = ~spi_sck;
    spi_sck = 1'b0;
  end

  int unknown = 0;
  int checked = 0;

  // A bit past the end of its register means the list does not fit the RTL
  function automatic void check_register(string name, logic value, bit present);
    checked++;
    if (!present) begin
      unknown++;
      $display("reset xcheck: register %s is not in the design", name);
    end else if ($isunknown(value)) begin
      unknown++;
      $display("reset xcheck: X in register %s", name);
    end
  endfunction

  function automatic void check_pin(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      $display("reset xcheck: X on pin %s", name);
    end
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset xcheck: rst_n low for %0d SPI_SCK cycles with every clock running",
             RESET_CYCLES);
    #(RESET_CYCLES * SPI_PERIOD);

    // Release between clock edges
    #(0.4) rst_n = 1'b1;
    spi_running = 1'b0;
    $display("reset xcheck: rst_n released at %0t", $realtime);
    #(SETTLE_CYCLES * REF_PERIOD);
    $display("reset xcheck: checking after %0d REF_CLK cycles", SETTLE_CYCLES);

    // Output pins
    for (int k = 0; k < 4; k++) begin
      check_pin($sformatf("rmii%0d_txd[0]", k), txd[k][0]);
      check_pin($sformatf("rmii%0d_txd[1]", k), txd[k][1]);
      check_pin($sformatf("rmii%0d_tx_en", k), tx_en[k]);
    end
    check_pin("sync_out", sync_out);
    check_pin("spi_miso", spi_miso);
    check_pin("irq_n", irq_n);

    // Every register that has a reset
    `include "reset_registers.svh"

    $display("reset xcheck: %0d pins and register bits checked, %0d unknown", checked, unknown);
    if (checked <= 15) $error("reset xcheck: FAIL, the register list is empty");
    else if (unknown != 0) $error("reset xcheck: FAIL");
    else $display("reset xcheck: PASS");
    $finish;
  end

endmodule
