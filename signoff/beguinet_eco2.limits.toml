# Beguinet-IEC chip with ECO 2, the same limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Twice the 32,000 cells that the specification estimated
cells = 64000

[limits]
# 2% per rail at 1.25 times peak power, stated at the peak that is measured
ir_drop_pct = 1.6

# Clocks by mode
[[timing.clock]]
name = ["CORE_CLK"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func", "capture"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["REF_CLK"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["SPI_SCK"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# RMII and sync pins on REF_CLK, at the pins
[[timing.port]]
name = ["rmii*", "sync_in", "sync_out"]
modes = ["func"]
input_ns = [2.0, 10.0]
output_ns = [-2.0, 8.0]
against = "pin"

# SPI pins on SPI_SCK, at the pins
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "pin"

# Tester timing in the scan modes, as a share of the CORE_CLK period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "pin"

# Board driver and load on every pin
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# All four ports at line rate with back-to-back 64-byte frames lose nothing
[[goal]]
figure = "bench_forwarded_pct"
min = 100.0

# Egress starts at the pins within 40 core cycles of the last header bit
[[goal]]
figure = "bench_max_cut_through_cycles"
max = 40.0

# Square die of the frozen netlist at 53% starting utilization, 3,038.4 um a side
[[goal]]
figure = "die_area_um2"
max = 9232000.0
