# Beguinet-IEC flow settings

# Kit views. The technology, cell and pad LEFs are the flow platform's, which
# sign-off reads too, because the kit's own technology LEF names its top via
# rules differently and a DEF written with it does not read back there.
set pdk_ref [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set io_lef $platform/lef/sg13g2_io.lef
set sram_lefs [list \
  $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set monitor_lef views/droop_monitor.lef
set bondpad_lef $platform/lef/bondpad_70x70.lef

# Slow corner, standard cells first because the first file sets the units
set slow_libs [list \
  $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  views/droop_monitor_slow.lib]

# Fast corner, for hold
set fast_libs [list \
  $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  views/droop_monitor_fast.lib]

# Design
set top beguinet
set sdc_file constraints/beguinet.sdc
set sdc_mode func
set threads 4

# Synthesis
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_sdf*}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_bits 4
set clock_gate_max_bits 64
set synth_setup_uncertainty 1.2

# Scan
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 4
set scan_in_port {rmii%d_rxd[0]}
set scan_out_hook {u_core/u_scan_out%d}
set lockup_latch sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set tie_high_pin L_HI
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO
set test_clock_muxes {u_ref_clk_mux u_spi_clk_mux}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_root_buffer sg13g2_buf_16
set scan_enable_fanout 8

# Floorplan, die and pad ring
set start_utilization 0.53
set site CoreSite
set row_height 3.78
set site_width 0.48
set manufacturing_grid 0.005
set seal_ring_room 70.0
set bondpad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set pad_to_core 50.0
set corner_cell sg13g2_Corner
set bondpad_cell bondpad_70x70
set physical_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Pads by side, west and east from north to south, south and north from west to east
set pad_order_west {
  IOVDD IOVSS
  rmii0_rxd[0] rmii0_rxd[1] rmii0_crs_dv rmii0_rx_er rmii0_txd[0] rmii0_txd[1] rmii0_tx_en
  VDD VSS
  rmii1_rxd[0] rmii1_rxd[1] rmii1_crs_dv rmii1_rx_er rmii1_txd[0] rmii1_txd[1] rmii1_tx_en
}
set pad_order_east {
  IOVDD IOVSS
  rmii2_rxd[0] rmii2_rxd[1] rmii2_crs_dv rmii2_rx_er rmii2_txd[0] rmii2_txd[1] rmii2_tx_en
  VDD VSS
  rmii3_rxd[0] rmii3_rxd[1] rmii3_crs_dv rmii3_rx_er rmii3_txd[0] rmii3_txd[1] rmii3_tx_en
}
set pad_order_south {
  VDD VSS spi_cs_n spi_sck spi_mosi spi_miso irq_n IOVDD IOVSS
  core_clk ref_clk rst_n sync_in sync_out VDD VSS
}
set pad_order_north {VDD VSS test_mode IOVDD IOVSS scan_en VDD VSS}

# Floorplan, macros
set keepout_size 250.0
set monitor_channel_margin 0.6
set monitor_pin_strip 1.0
set monitor_master droop_monitor
set macro_channel 40.0
set keepout_channel 60.0
set reload_channel 60.0
set buffer_channel 104.42
# Global routing cells are 7.2 um squares from the die's origin, as the
# router's congestion reports show. An SRAM edge that lies most of a gcell
# past a gcell boundary leaves that gcell counted whole but nearly closed.
# The SRAM heights are 118.78 um, 3.58 um past a multiple of 7.2, and the
# pair channel of 104.42 um is 3.58 um short of one, so both SRAMs of a pair
# sit alike against the gcells; each SRAM is then moved by whole rows,
# at most gcell_fit_rows, to leave the most of its edge gcells free.
set gcell_size 7.2
set gcell_fit_rows 6
set monitor_corner_band 40.0
set mac_band 120.0
set south_band 200.0
set ring_clearance 100.0
set array_cells 8
set array_density 0.55
set macro_row_halo 4.0
set sram_edge_band 0.3
set sram_edge_layers {Metal1 Metal4 Metal5}

# Power grid
set rail_width 0.44
set rail_via_columns 4
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 4.0
set pad_strap_width 10.0
set pad_strap_spacing 3.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set top_strap_width 6.0
set top_strap_pitch 75.6

# Placement
set place_density 0.62
set routing_layers Metal1-Metal5
set timing_derate 0.05
set place_options {-timing_driven}
set setup_margin 0.0
set bond_pad_load 1.62
set rc_script $platform/setRC.tcl

# Clock trees
set clock_cluster_size 8
set clock_leaf_slew 0.12
set clock_insertion_target 3.0
set clock_insertion_limit 3.5
set clock_skew_limit 0.6
set clock_root_cell sg13g2_buf_8
set clock_delay_cell sg13g2_buf_2
set clock_delay_step 0.1
set clock_trunk_rule clock_trunk
set clock_trunk_scale 2
set hold_margin 0.1
set capture_trim_margin 0.15

# Global routing
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.05 Metal5 0.05}

# Detailed routing
set antenna_diode_cell sg13g2_antennanp
set antenna_ratio_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
