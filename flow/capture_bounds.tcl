# Capture-mode bounds for the field-mode repairs

# Hold paths between registers of REF_CLK, and of SPI_SCK, to the core
# period. In capture mode these registers run on CORE_CLK at speed, but in
# the field mode they have 20 and 40 ns, and a repair there downsizes them
# until capture fails. The bounds are for the repairs alone and are not part
# of the sign-off constraints.
foreach capture_clock {REF_CLK SPI_SCK} {
  set capture_registers [all_registers -clock $capture_clock]
  if {[llength $capture_registers] > 0} {
    set_max_delay [expr {[get_property [get_clocks CORE_CLK] period]}] \
      -from $capture_registers -to $capture_registers
  }
}
