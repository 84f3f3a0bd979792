// Beguinet-IEC chip top

module beguinet #(
  parameter int ARRAY_CELLS = 8
) (
  input  logic [1:0] rmii0_rxd,
  input  logic       rmii0_crs_dv,
  input  logic       rmii0_rx_er,
  output logic [1:0] rmii0_txd,
  output logic       rmii0_tx_en,
  input  logic [1:0] rmii1_rxd,
  input  logic       rmii1_crs_dv,
  input  logic       rmii1_rx_er,
  output logic [1:0] rmii1_txd,
  output logic       rmii1_tx_en,
  input  logic [1:0] rmii2_rxd,
  input  logic       rmii2_crs_dv,
  input  logic       rmii2_rx_er,
  output logic [1:0] rmii2_txd,
  output logic       rmii2_tx_en,
  input  logic [1:0] rmii3_rxd,
  input  logic       rmii3_crs_dv,
  input  logic       rmii3_rx_er,
  output logic [1:0] rmii3_txd,
  output logic       rmii3_tx_en,
  input  logic       sync_in,
  output logic       sync_out,
  input  logic       spi_cs_n,
  input  logic       spi_sck,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  input  logic       core_clk,
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en
);

  logic [3:0][1:0] rxd_in;
  logic [3:0]      crs_dv_in;
  logic [3:0]      rx_er_in;
  logic [3:0][1:0] txd_out;
  logic [3:0]      tx_en_out;
  logic            spi_cs_n_in;
  logic            spi_sck_in;
  logic            spi_mosi_in;
  logic            spi_miso_out;
  logic            irq_n_out;
  logic            core_clk_in;
  logic            ref_clk_in;
  logic            rst_n_in;
  logic            sync_in_in;
  logic            sync_out_out;
  logic            test_mode_in;
  logic            scan_en_in;

  logic            ref_clk_root;
  logic            spi_sck_root;
  logic [3:0][1:0] core_txd;
  logic [3:0]      core_tx_en;
  logic            core_sync_out;
  logic            core_spi_miso;
  logic            core_irq;
  logic [3:0]      scan_out;

  // Place the pads in ring order. The supply pads have no signal pins and are
  // kept through synthesis by their attribute.
  /* verilator lint_off PINMISSING */

  // Pads west, north to south
  (* keep *) sg13g2_IOPadIOVdd u_pad_w01_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w02_iovss ();
  pad_in  u_pad_rmii0_rxd0 (.pad(rmii0_rxd[0]), .core(rxd_in[0][0]));
  pad_in  u_pad_rmii0_rxd1 (.pad(rmii0_rxd[1]), .core(rxd_in[0][1]));
  pad_in  u_pad_rmii0_crs_dv (.pad(rmii0_crs_dv), .core(crs_dv_in[0]));
  pad_in  u_pad_rmii0_rx_er (.pad(rmii0_rx_er), .core(rx_er_in[0]));
  pad_out u_pad_rmii0_txd0 (.pad(rmii0_txd[0]), .core(txd_out[0][0]));
  pad_out u_pad_rmii0_txd1 (.pad(rmii0_txd[1]), .core(txd_out[0][1]));
  pad_out u_pad_rmii0_tx_en (.pad(rmii0_tx_en), .core(tx_en_out[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_w10_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_w11_vss ();
  pad_in  u_pad_rmii1_rxd0 (.pad(rmii1_rxd[0]), .core(rxd_in[1][0]));
  pad_in  u_pad_rmii1_rxd1 (.pad(rmii1_rxd[1]), .core(rxd_in[1][1]));
  pad_in  u_pad_rmii1_crs_dv (.pad(rmii1_crs_dv), .core(crs_dv_in[1]));
  pad_in  u_pad_rmii1_rx_er (.pad(rmii1_rx_er), .core(rx_er_in[1]));
  pad_out u_pad_rmii1_txd0 (.pad(rmii1_txd[0]), .core(txd_out[1][0]));
  pad_out u_pad_rmii1_txd1 (.pad(rmii1_txd[1]), .core(txd_out[1][1]));
  pad_out u_pad_rmii1_tx_en (.pad(rmii1_tx_en), .core(tx_en_out[1]));

  // Pads east, north to south
  (* keep *) sg13g2_IOPadIOVdd u_pad_e01_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e02_iovss ();
  pad_in  u_pad_rmii2_rxd0 (.pad(rmii2_rxd[0]), .core(rxd_in[2][0]));
  pad_in  u_pad_rmii2_rxd1 (.pad(rmii2_rxd[1]), .core(rxd_in[2][1]));
  pad_in  u_pad_rmii2_crs_dv (.pad(rmii2_crs_dv), .core(crs_dv_in[2]));
  pad_in  u_pad_rmii2_rx_er (.pad(rmii2_rx_er), .core(rx_er_in[2]));
  pad_out u_pad_rmii2_txd0 (.pad(rmii2_txd[0]), .core(txd_out[2][0]));
  pad_out u_pad_rmii2_txd1 (.pad(rmii2_txd[1]), .core(txd_out[2][1]));
  pad_out u_pad_rmii2_tx_en (.pad(rmii2_tx_en), .core(tx_en_out[2]));
  (* keep *) sg13g2_IOPadVdd u_pad_e10_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_e11_vss ();
  pad_in  u_pad_rmii3_rxd0 (.pad(rmii3_rxd[0]), .core(rxd_in[3][0]));
  pad_in  u_pad_rmii3_rxd1 (.pad(rmii3_rxd[1]), .core(rxd_in[3][1]));
  pad_in  u_pad_rmii3_crs_dv (.pad(rmii3_crs_dv), .core(crs_dv_in[3]));
  pad_in  u_pad_rmii3_rx_er (.pad(rmii3_rx_er), .core(rx_er_in[3]));
  pad_out u_pad_rmii3_txd0 (.pad(rmii3_txd[0]), .core(txd_out[3][0]));
  pad_out u_pad_rmii3_txd1 (.pad(rmii3_txd[1]), .core(txd_out[3][1]));
  pad_out u_pad_rmii3_tx_en (.pad(rmii3_tx_en), .core(tx_en_out[3]));

  // Pads south, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_s01_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_s02_vss ();
  pad_in  u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_in));
  pad_in  u_pad_spi_sck (.pad(spi_sck), .core(spi_sck_in));
  pad_in  u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_in));
  pad_out u_pad_spi_miso (.pad(spi_miso), .core(spi_miso_out));
  pad_out u_pad_irq_n (.pad(irq_n), .core(irq_n_out));
  (* keep *) sg13g2_IOPadIOVdd u_pad_s08_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s09_iovss ();
  pad_in  u_pad_core_clk (.pad(core_clk), .core(core_clk_in));
  pad_in  u_pad_ref_clk (.pad(ref_clk), .core(ref_clk_in));
  pad_in  u_pad_rst_n (.pad(rst_n), .core(rst_n_in));
  pad_in  u_pad_sync_in (.pad(sync_in), .core(sync_in_in));
  pad_out u_pad_sync_out (.pad(sync_out), .core(sync_out_out));
  (* keep *) sg13g2_IOPadVdd u_pad_s15_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_s16_vss ();

  // Pads north, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_n01_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_n02_vss ();
  pad_in  u_pad_test_mode (.pad(test_mode), .core(test_mode_in));
  (* keep *) sg13g2_IOPadIOVdd u_pad_n04_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n05_iovss ();
  pad_in  u_pad_scan_en (.pad(scan_en), .core(scan_en_in));
  (* keep *) sg13g2_IOPadVdd u_pad_n07_vdd ();
  (* keep *) sg13g2_IOPadVss u_pad_n08_vss ();
  /* verilator lint_on PINMISSING */

  // Test clock muxes beside the clock pads
  clock_mux u_ref_clk_mux (
    .clk_func (ref_clk_in),
    .clk_test (core_clk_in),
    .test_mode(test_mode_in),
    .clk_out  (ref_clk_root)
  );

  clock_mux u_spi_clk_mux (
    .clk_func (spi_sck_in),
    .clk_test (core_clk_in),
    .test_mode(test_mode_in),
    .clk_out  (spi_sck_root)
  );

  beguinet_core #(
    .ARRAY_CELLS(ARRAY_CELLS)
  ) u_core (
    .core_clk  (core_clk_in),
    .ref_clk   (ref_clk_root),
    .spi_sck   (spi_sck_root),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .rmii_rxd  (rxd_in),
    .rmii_crs_dv(crs_dv_in),
    .rmii_rx_er(rx_er_in),
    .rmii_txd  (core_txd),
    .rmii_tx_en(core_tx_en),
    .sync_in   (sync_in_in),
    .sync_out  (core_sync_out),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .scan_out  (scan_out)
  );

  // Hold the outputs low in test mode. Only the scan outputs toggle, and only
  // while shifting, so no pin is strobed at speed.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      txd_out[k][0] = test_mode_in ? (scan_en_in & scan_out[k]) : core_txd[k][0];
      txd_out[k][1] = ~test_mode_in & core_txd[k][1];
      tx_en_out[k]  = ~test_mode_in & core_tx_en[k];
    end
  end

  assign sync_out_out = ~test_mode_in & core_sync_out;
  assign spi_miso_out = ~test_mode_in & core_spi_miso;
  assign irq_n_out    = ~test_mode_in & ~core_irq;

endmodule
