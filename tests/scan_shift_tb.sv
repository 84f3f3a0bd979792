// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 20.0;
  localparam int CHAINS = 4;
  localparam int MARKER_BITS = 8;
  localparam logic [CHAINS-1:0][MARKER_BITS-1:0] MARKERS = {8'h78, 8'hB4, 8'hD2, 8'hE1};

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_mosi = 1'b0;
  logic sync_in = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] rxd1 = '0;
  logic [CHAINS-1:0] crs_dv = '0;
  logic [CHAINS-1:0] rx_er = '0;
  wire [CHAINS-1:0][1:0] txd;
  wire [CHAINS-1:0] tx_en;
  wire sync_out;
  wire spi_miso;
  wire irq_n;

  beguinet dut (
    .rmii0_rxd({rxd1[0], scan_in[0]}), .rmii0_crs_dv(crs_dv[0]), .rmii0_rx_er(rx_er[0]),
    .rmii0_txd(txd[0]), .rmii0_tx_en(tx_en[0]),
    .rmii1_rxd({rxd1[1], scan_in[1]}), .rmii1_crs_dv(crs_dv[1]), .rmii1_rx_er(rx_er[1]),
    .rmii1_txd(txd[1]), .rmii1_tx_en(tx_en[1]),
    .rmii2_rxd({rxd1[2], scan_in[2]}), .rmii2_crs_dv(crs_dv[2]), .rmii2_rx_er(rx_er[2]),
    .rmii2_txd(txd[2]), .rmii2_tx_en(tx_en[2]),
    .rmii3_rxd({rxd1[3], scan_in[3]}), .rmii3_crs_dv(crs_dv[3]), .rmii3_rx_er(rx_er[3]),
    .rmii3_txd(txd[3]), .rmii3_tx_en(tx_en[3]),
    .sync_in(sync_in), .sync_out(sync_out),
    .spi_cs_n(spi_cs_n), .spi_sck(spi_sck), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n),
    .core_clk(core_clk), .ref_clk(ref_clk), .rst_n(rst_n),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  // Marker first, then 0011 repeated
  function automatic logic pattern_bit(int chain, int index);
    if (index < MARKER_BITS) return MARKERS[chain][MARKER_BITS-1-index];
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  int length [CHAINS];
  int extra = 64;
  int shifts;
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  string seen [CHAINS];

  // Compare each scan output with the bit that went in one chain length ago
  task automatic sample(int edges);
    for (int k = 0; k < CHAINS; k++) begin
      logic out;
      int index;
      out = txd[k][0];
      if (first_known[k] < 0 && !$isunknown(out)) first_known[k] = edges;
      index = edges - length[k];
      if (index >= 0) begin
        compared[k]++;
        if (out !== pattern_bit(k, index)) mismatches[k]++;
        if (index < 32) seen[k] = {seen[k], $isunknown(out) ? "x" : (out ? "1" : "0")};
      end
    end
  endtask

  initial begin
    automatic int failures = 0;

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "scan shift: no +length%0d given", k);
      end
      first_known[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
      seen[k] = "";
    end
    void'($value$plusargs("extra=%d", extra));
    shifts = 0;
    for (int k = 0; k < CHAINS; k++) shifts = length[k] > shifts ? length[k] : shifts;
    shifts += extra;
    $display("scan shift: chain lengths %0d %0d %0d %0d, %0d shifts", length[0], length[1],
             length[2], length[3], shifts);

    // Let the pin states settle with the clocks low
    #(PERIOD);

    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern_bit(k, cycle);
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
      sample(cycle + 1);
      if ((cycle + 1) % 1000 == 0) $display("scan shift: %0d of %0d shifts", cycle + 1, shifts);
    end

    for (int k = 0; k < CHAINS; k++) begin
      automatic string expected = "";
      for (int index = 0; index < 32; index++) expected = {expected, pattern_bit(k, index) ? "1" : "0"};
      $display("scan shift: chain %0d first known bit after %0d shifts (length %0d), %0d of %0d bits wrong",
               k, first_known[k], length[k], mismatches[k], compared[k]);
      $display("scan shift: chain %0d expected %s", k, expected);
      $display("scan shift: chain %0d seen     %s", k, seen[k]);
      if (first_known[k] != length[k] || mismatches[k] != 0 || compared[k] < extra) begin
        $error("scan shift: chain %0d FAILED", k);
        failures++;
      end
    end
    if (failures == 0) $display("scan shift: PASS, all %0d chains shift at their length", CHAINS);
    else $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
