# Beguinet-IEC timing constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "beguinet.sdc: unknown mode '$mode' (func, shift or capture)"
}
set test [expr {$mode ne "func"}]

# Define CORE_CLK
set core_period [dict get {func 6.667 shift 40.0 capture 6.667} $mode]
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [dict get {func 0.2 shift 1.2 capture 0.2} $mode] [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# Define REF_CLK
if {!$test} {
    create_clock -name REF_CLK -period 20.0 [get_ports ref_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks REF_CLK]
    set_clock_uncertainty -hold 0.05 [get_clocks REF_CLK]
}

# Define SPI_SCK
if {!$test} {
    create_clock -name SPI_SCK -period 40.0 [get_ports spi_sck]
    set_clock_uncertainty -setup 1.2 [get_clocks SPI_SCK]
    set_clock_uncertainty -hold 0.05 [get_clocks SPI_SCK]
}

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test pins
if {!$test} {
    # Hold test_mode low in the field, so that u_ref_clk_mux and u_spi_clk_mux pass REF_CLK and SPI_SCK
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en low in the field, which keeps every scan flop on its functional input
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Hold test_mode high, so that both test clock muxes select CORE_CLK and every flip-flop runs on it
    set_case_analysis 1 [get_ports test_mode]
    # Set scan_en high in shift and low in capture, so the chains and the functional paths are timed apart
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load every pin (pF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Limit fanout
# Leave the transition limits to the libraries (2.5 ns on the standard cells), because a limit on the design also binds the output ports, whose edge the 10 pF board load sets at 2.8 ns at the slow corner, inside the output pads' delay tables
set_max_fanout 8 [current_design]

# Time the RMII and sync pins
if {!$test} {
    set rmii_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er sync_in}]
    set_input_delay -clock REF_CLK -max 10.0 $rmii_inputs
    set_input_delay -clock REF_CLK -min 2.0 $rmii_inputs

    set rmii_outputs [get_ports {rmii*_txd* rmii*_tx_en sync_out}]
    set_output_delay -clock REF_CLK -max 8.0 $rmii_outputs
    set_output_delay -clock REF_CLK -min -2.0 $rmii_outputs
}

# Time the SPI pins
if {!$test} {
    set spi_inputs [get_ports {spi_cs_n spi_mosi}]
    set_input_delay -clock SPI_SCK -max 18.0 $spi_inputs
    set_input_delay -clock SPI_SCK -min 0.0 $spi_inputs

    set_output_delay -clock SPI_SCK -max 18.0 [get_ports spi_miso]
    set_output_delay -clock SPI_SCK -min 0.0 [get_ports spi_miso]
}

# Bound the interrupt
if {!$test} {
    # Bound irq_n to 10 ns from its register, because the host samples the level with no clock of ours
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq_n]
}

# Bound the chip reset
# Bound rst_n to 10 ns in every mode, because it is asserted asynchronously and released through synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, since no host or tester edge is aligned to it
set_false_path -hold -from [get_ports rst_n]

# Time the pins for the tester
if {$test} {
    set tester_delay [expr {0.3 * $core_period}]
    set tester_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er sync_in spi_cs_n spi_mosi}]
    set_input_delay -clock CORE_CLK -max $tester_delay $tester_inputs
    set_input_delay -clock CORE_CLK -min 0.0 $tester_inputs
    set_output_delay -clock CORE_CLK -max $tester_delay [all_outputs]
    set_output_delay -clock CORE_CLK -min 0.0 [all_outputs]
}

# Bound the CORE_CLK and REF_CLK crossings
if {!$test} {
    # Bound CORE_CLK to REF_CLK paths to one CORE_CLK period, so the bits of the Gray pointers and start count arrive together
    set_max_delay 6.667 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks REF_CLK]
    # Drop hold between the asynchronous clocks, because every such path ends in a synchronizer or a held word
    set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks REF_CLK]
    # Bound REF_CLK to CORE_CLK paths to one CORE_CLK period, so FIFO words settle before their pointer is synchronized
    set_max_delay 6.667 -ignore_clock_latency -from [get_clocks REF_CLK] -to [get_clocks CORE_CLK]
    # Drop hold between the asynchronous clocks, because every such path ends in a synchronizer or a held word
    set_false_path -hold -from [get_clocks REF_CLK] -to [get_clocks CORE_CLK]
}

# Bound the CORE_CLK and SPI_SCK crossings
if {!$test} {
    # Bound the acknowledge toggle and the read data to one CORE_CLK period
    set_max_delay 6.667 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks SPI_SCK]
    # Drop hold between the asynchronous clocks, because every such path ends in a synchronizer or a held word
    set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks SPI_SCK]
    # Bound the request toggle and the held command to one CORE_CLK period
    set_max_delay 6.667 -ignore_clock_latency -from [get_clocks SPI_SCK] -to [get_clocks CORE_CLK]
    # Drop hold between the asynchronous clocks, because every such path ends in a synchronizer or a held word
    set_false_path -hold -from [get_clocks SPI_SCK] -to [get_clocks CORE_CLK]
}
