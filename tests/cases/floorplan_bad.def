VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beguinet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3163200 3163200 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 5047 BY 1 STEP 480 0 ;
ROW ROW_640_2 CoreSite 2504640 2789640 N DO 179 BY 1 STEP 480 0 ;
COMPONENTS 76 ;
    - u_core\/u_ctx_store\/u_ram_a\/u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1718160 2674640 ) N ;
    - u_core\/u_ctx_store\/u_ram_b\/u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1718160 2495860 ) FS ;
    - u_core\/u_droop_mon droop_monitor + FIXED ( 2592640 2593420 ) N ;
    - u_core\/u_fbuf0\/u_ram_hi\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 490080 2087680 ) FS ;
    - u_core\/u_fbuf0\/u_ram_lo\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 490080 1908900 ) FS ;
    - u_core\/u_fbuf1\/free_ptr_q\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 651840 1168020 ) FS ;
    - u_core\/u_fbuf1\/free_ptr_q\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 656160 1190700 ) FS ;
    - u_core\/u_fbuf1\/free_ptr_q\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 649440 1179360 ) N ;
    - u_core\/u_fbuf1\/u_ram_hi\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 490080 855400 ) N ;
    - u_core\/u_fbuf1\/u_ram_lo\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 490080 676620 ) FS ;
    - u_core\/u_fbuf2\/u_ram_hi\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2256000 2087680 ) N ;
    - u_core\/u_fbuf2\/u_ram_lo\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2256000 1908900 ) FS ;
    - u_core\/u_fbuf3\/u_ram_hi\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2256000 855400 ) N ;
    - u_core\/u_fbuf3\/u_ram_lo\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2256000 676620 ) FS ;
    - u_core\/u_fwd_table\/u_ram\/u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1372800 570440 ) FS ;
    - u_pad_core_clk\/u_cell sg13g2_IOPadIn + FIXED ( 1770000 140000 ) N ;
    - u_pad_e01_iovdd sg13g2_IOPadIOVdd + FIXED ( 2843000 2706000 ) W ;
    - u_pad_e02_iovss sg13g2_IOPadIOVss + FIXED ( 2843000 2569000 ) W ;
    - u_pad_e10_vdd sg13g2_IOPadVdd + FIXED ( 2843000 1473000 ) W ;
    - u_pad_e11_vss sg13g2_IOPadVss + FIXED ( 2843000 1336000 ) W ;
    - u_pad_irq_n\/u_cell sg13g2_IOPadOut16mA + FIXED ( 1311000 140000 ) N ;
    - u_pad_n01_vdd sg13g2_IOPadVdd + FIXED ( 529000 2843000 ) FS ;
    - u_pad_n02_vss sg13g2_IOPadVss + FIXED ( 818000 2843000 ) FS ;
    - u_pad_n04_iovdd sg13g2_IOPadIOVdd + FIXED ( 1396000 2843000 ) FS ;
    - u_pad_n05_iovss sg13g2_IOPadIOVss + FIXED ( 1685000 2843000 ) FS ;
    - u_pad_n07_vdd sg13g2_IOPadVdd + FIXED ( 2263000 2843000 ) FS ;
    - u_pad_n08_vss sg13g2_IOPadVss + FIXED ( 2552000 2843000 ) FS ;
    - u_pad_ref_clk\/u_cell sg13g2_IOPadIn + FIXED ( 1923000 140000 ) N ;
    - u_pad_rmii0_crs_dv\/u_cell sg13g2_IOPadIn + FIXED ( 140000 2158000 ) FW ;
    - u_pad_rmii0_rx_er\/u_cell sg13g2_IOPadIn + FIXED ( 140000 2021000 ) FW ;
    - u_pad_rmii0_rxd0\/u_cell sg13g2_IOPadIn + FIXED ( 140000 2295000 ) FW ;
    - u_pad_rmii0_rxd1\/u_cell sg13g2_IOPadIn + FIXED ( 140000 2432000 ) FW ;
    - u_pad_rmii0_tx_en\/u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1610000 ) FW ;
    - u_pad_rmii0_txd0\/u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1884000 ) FW ;
    - u_pad_rmii0_txd1\/u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1747000 ) FW ;
    - u_pad_rmii1_crs_dv\/u_cell sg13g2_IOPadIn + FIXED ( 140000 925000 ) FW ;
    - u_pad_rmii1_rx_er\/u_cell sg13g2_IOPadIn + FIXED ( 140000 788000 ) FW ;
    - u_pad_rmii1_rxd0\/u_cell sg13g2_IOPadIn + FIXED ( 140000 1199000 ) FW ;
    - u_pad_rmii1_rxd1\/u_cell sg13g2_IOPadIn + FIXED ( 140000 1062000 ) FW ;
    - u_pad_rmii1_tx_en\/u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 377000 ) FW ;
    - u_pad_rmii1_txd0\/u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 651000 ) FW ;
    - u_pad_rmii1_txd1\/u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 514000 ) FW ;
    - u_pad_rmii2_crs_dv\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 2158000 ) W ;
    - u_pad_rmii2_rx_er\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 2021000 ) W ;
    - u_pad_rmii2_rxd0\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 2432000 ) W ;
    - u_pad_rmii2_rxd1\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 2295000 ) W ;
    - u_pad_rmii2_tx_en\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2843000 1610000 ) W ;
    - u_pad_rmii2_txd0\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2843000 1884000 ) W ;
    - u_pad_rmii2_txd1\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2843000 1747000 ) W ;
    - u_pad_rmii3_crs_dv\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 925000 ) W ;
    - u_pad_rmii3_rx_er\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 788000 ) W ;
    - u_pad_rmii3_rxd0\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 1199000 ) W ;
    - u_pad_rmii3_rxd1\/u_cell sg13g2_IOPadIn + FIXED ( 2843000 1062000 ) W ;
    - u_pad_rmii3_tx_en\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2843000 377000 ) W ;
    - u_pad_rmii3_txd0\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2843000 651000 ) W ;
    - u_pad_rmii3_txd1\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2843000 514000 ) W ;
    - u_pad_rst_n\/u_cell sg13g2_IOPadIn + FIXED ( 2076000 140000 ) N ;
    - u_pad_s01_vdd sg13g2_IOPadVdd + FIXED ( 393000 140000 ) N ;
    - u_pad_s02_vss sg13g2_IOPadVss + FIXED ( 546000 140000 ) N ;
    - u_pad_s08_iovdd sg13g2_IOPadIOVdd + FIXED ( 1464000 140000 ) N ;
    - u_pad_s09_iovss sg13g2_IOPadIOVss + FIXED ( 1617000 140000 ) N ;
    - u_pad_s15_vdd sg13g2_IOPadVdd + FIXED ( 2535000 140000 ) N ;
    - u_pad_s16_vss sg13g2_IOPadVss + FIXED ( 2688000 140000 ) N ;
    - u_pad_scan_en\/u_cell sg13g2_IOPadIn + FIXED ( 1974000 2843000 ) FS ;
    - u_pad_spi_cs_n\/u_cell sg13g2_IOPadIn + FIXED ( 699000 140000 ) N ;
    - u_pad_spi_miso\/u_cell sg13g2_IOPadOut16mA + FIXED ( 1158000 140000 ) N ;
    - u_pad_spi_mosi\/u_cell sg13g2_IOPadIn + FIXED ( 1005000 140000 ) N ;
    - u_pad_spi_sck\/u_cell sg13g2_IOPadIn + FIXED ( 852000 140000 ) N ;
    - u_pad_sync_in\/u_cell sg13g2_IOPadIn + FIXED ( 2229000 140000 ) N ;
    - u_pad_sync_out\/u_cell sg13g2_IOPadOut16mA + FIXED ( 2382000 140000 ) N ;
    - u_pad_test_mode\/u_cell sg13g2_IOPadIn + FIXED ( 1107000 2843000 ) FS ;
    - u_pad_w01_iovdd sg13g2_IOPadIOVdd + FIXED ( 140000 2706000 ) FW ;
    - u_pad_w02_iovss sg13g2_IOPadIOVss + FIXED ( 140000 2569000 ) FW ;
    - u_pad_w10_vdd sg13g2_IOPadVdd + FIXED ( 140000 1473000 ) FW ;
    - u_pad_w11_vss sg13g2_IOPadVss + FIXED ( 140000 1336000 ) FW ;
    - keepout_intruder sg13g2_inv_1 + PLACED ( 2560000 2560000 ) N ;
END COMPONENTS
SPECIALNETS 40 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk\/u_cell pad ) ( IO_BOND_u_pad_core_clk\/u_cell pad ) + USE SIGNAL ;
    - irq_n ( PIN irq_n ) ( u_pad_irq_n\/u_cell pad ) ( IO_BOND_u_pad_irq_n\/u_cell pad ) + USE SIGNAL ;
    - ref_clk ( PIN ref_clk ) ( u_pad_ref_clk\/u_cell pad ) ( IO_BOND_u_pad_ref_clk\/u_cell pad ) + USE SIGNAL ;
    - rmii0_crs_dv ( PIN rmii0_crs_dv ) ( u_pad_rmii0_crs_dv\/u_cell pad ) ( IO_BOND_u_pad_rmii0_crs_dv\/u_cell pad ) + USE SIGNAL ;
    - rmii0_rx_er ( PIN rmii0_rx_er ) ( u_pad_rmii0_rx_er\/u_cell pad ) ( IO_BOND_u_pad_rmii0_rx_er\/u_cell pad ) + USE SIGNAL ;
    - rmii0_rxd[0] ( PIN rmii0_rxd[0] ) ( u_pad_rmii0_rxd0\/u_cell pad ) ( IO_BOND_u_pad_rmii0_rxd0\/u_cell pad ) + USE SIGNAL ;
    - rmii0_rxd[1] ( PIN rmii0_rxd[1] ) ( u_pad_rmii0_rxd1\/u_cell pad ) ( IO_BOND_u_pad_rmii0_rxd1\/u_cell pad ) + USE SIGNAL ;
    - rmii0_tx_en ( PIN rmii0_tx_en ) ( u_pad_rmii0_tx_en\/u_cell pad ) ( IO_BOND_u_pad_rmii0_tx_en\/u_cell pad ) + USE SIGNAL ;
    - rmii0_txd[0] ( PIN rmii0_txd[0] ) ( u_pad_rmii0_txd0\/u_cell pad ) ( IO_BOND_u_pad_rmii0_txd0\/u_cell pad ) + USE SIGNAL ;
    - rmii0_txd[1] ( PIN rmii0_txd[1] ) ( u_pad_rmii0_txd1\/u_cell pad ) ( IO_BOND_u_pad_rmii0_txd1\/u_cell pad ) + USE SIGNAL ;
    - rmii1_crs_dv ( PIN rmii1_crs_dv ) ( u_pad_rmii1_crs_dv\/u_cell pad ) ( IO_BOND_u_pad_rmii1_crs_dv\/u_cell pad ) + USE SIGNAL ;
    - rmii1_rx_er ( PIN rmii1_rx_er ) ( u_pad_rmii1_rx_er\/u_cell pad ) ( IO_BOND_u_pad_rmii1_rx_er\/u_cell pad ) + USE SIGNAL ;
    - rmii1_rxd[0] ( PIN rmii1_rxd[0] ) ( u_pad_rmii1_rxd0\/u_cell pad ) ( IO_BOND_u_pad_rmii1_rxd0\/u_cell pad ) + USE SIGNAL ;
    - rmii1_rxd[1] ( PIN rmii1_rxd[1] ) ( u_pad_rmii1_rxd1\/u_cell pad ) ( IO_BOND_u_pad_rmii1_rxd1\/u_cell pad ) + USE SIGNAL ;
    - rmii1_tx_en ( PIN rmii1_tx_en ) ( u_pad_rmii1_tx_en\/u_cell pad ) ( IO_BOND_u_pad_rmii1_tx_en\/u_cell pad ) + USE SIGNAL ;
    - rmii1_txd[0] ( PIN rmii1_txd[0] ) ( u_pad_rmii1_txd0\/u_cell pad ) ( IO_BOND_u_pad_rmii1_txd0\/u_cell pad ) + USE SIGNAL ;
    - rmii1_txd[1] ( PIN rmii1_txd[1] ) ( u_pad_rmii1_txd1\/u_cell pad ) ( IO_BOND_u_pad_rmii1_txd1\/u_cell pad ) + USE SIGNAL ;
    - rmii2_crs_dv ( PIN rmii2_crs_dv ) ( u_pad_rmii2_crs_dv\/u_cell pad ) ( IO_BOND_u_pad_rmii2_crs_dv\/u_cell pad ) + USE SIGNAL ;
    - rmii2_rx_er ( PIN rmii2_rx_er ) ( u_pad_rmii2_rx_er\/u_cell pad ) ( IO_BOND_u_pad_rmii2_rx_er\/u_cell pad ) + USE SIGNAL ;
    - rmii2_rxd[0] ( PIN rmii2_rxd[0] ) ( u_pad_rmii2_rxd0\/u_cell pad ) ( IO_BOND_u_pad_rmii2_rxd0\/u_cell pad ) + USE SIGNAL ;
    - rmii2_rxd[1] ( PIN rmii2_rxd[1] ) ( u_pad_rmii2_rxd1\/u_cell pad ) ( IO_BOND_u_pad_rmii2_rxd1\/u_cell pad ) + USE SIGNAL ;
    - rmii2_tx_en ( PIN rmii2_tx_en ) ( u_pad_rmii2_tx_en\/u_cell pad ) ( IO_BOND_u_pad_rmii2_tx_en\/u_cell pad ) + USE SIGNAL ;
    - rmii2_txd[0] ( PIN rmii2_txd[0] ) ( u_pad_rmii2_txd0\/u_cell pad ) ( IO_BOND_u_pad_rmii2_txd0\/u_cell pad ) + USE SIGNAL ;
    - rmii2_txd[1] ( PIN rmii2_txd[1] ) ( u_pad_rmii2_txd1\/u_cell pad ) ( IO_BOND_u_pad_rmii2_txd1\/u_cell pad ) + USE SIGNAL ;
    - rmii3_crs_dv ( PIN rmii3_crs_dv ) ( u_pad_rmii3_crs_dv\/u_cell pad ) ( IO_BOND_u_pad_rmii3_crs_dv\/u_cell pad ) + USE SIGNAL ;
    - rmii3_rx_er ( PIN rmii3_rx_er ) ( u_pad_rmii3_rx_er\/u_cell pad ) ( IO_BOND_u_pad_rmii3_rx_er\/u_cell pad ) + USE SIGNAL ;
    - rmii3_rxd[0] ( PIN rmii3_rxd[0] ) ( u_pad_rmii3_rxd0\/u_cell pad ) ( IO_BOND_u_pad_rmii3_rxd0\/u_cell pad ) + USE SIGNAL ;
    - rmii3_rxd[1] ( PIN rmii3_rxd[1] ) ( u_pad_rmii3_rxd1\/u_cell pad ) ( IO_BOND_u_pad_rmii3_rxd1\/u_cell pad ) + USE SIGNAL ;
    - rmii3_tx_en ( PIN rmii3_tx_en ) ( u_pad_rmii3_tx_en\/u_cell pad ) ( IO_BOND_u_pad_rmii3_tx_en\/u_cell pad ) + USE SIGNAL ;
    - rmii3_txd[0] ( PIN rmii3_txd[0] ) ( u_pad_rmii3_txd0\/u_cell pad ) ( IO_BOND_u_pad_rmii3_txd0\/u_cell pad ) + USE SIGNAL ;
    - rmii3_txd[1] ( PIN rmii3_txd[1] ) ( u_pad_rmii3_txd1\/u_cell pad ) ( IO_BOND_u_pad_rmii3_txd1\/u_cell pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n\/u_cell pad ) ( IO_BOND_u_pad_rst_n\/u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en\/u_cell pad ) ( IO_BOND_u_pad_scan_en\/u_cell pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n\/u_cell pad ) ( IO_BOND_u_pad_spi_cs_n\/u_cell pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso\/u_cell pad ) ( IO_BOND_u_pad_spi_miso\/u_cell pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi\/u_cell pad ) ( IO_BOND_u_pad_spi_mosi\/u_cell pad ) + USE SIGNAL ;
    - spi_sck ( PIN spi_sck ) ( u_pad_spi_sck\/u_cell pad ) ( IO_BOND_u_pad_spi_sck\/u_cell pad ) + USE SIGNAL ;
    - sync_in ( PIN sync_in ) ( u_pad_sync_in\/u_cell pad ) ( IO_BOND_u_pad_sync_in\/u_cell pad ) + USE SIGNAL ;
    - sync_out ( PIN sync_out ) ( u_pad_sync_out\/u_cell pad ) ( IO_BOND_u_pad_sync_out\/u_cell pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode\/u_cell pad ) ( IO_BOND_u_pad_test_mode\/u_cell pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
