# Beguinet-IEC synthesis

source flow/settings.tcl

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count $threads
set_flatten_separator /

# Read the libraries
read_liberty $slow_libs
read_lef -tech $tech_lef
read_lef $cell_lef

# Keep pads, scan flops, the clock gate without test enable and the bus
# holder out of the mapping. Scan flops are swapped in at the floorplan,
# because the mapper takes no scan cell.
set_dont_use $dont_use_cells

# Keep the registers of the RTL under their names, so sign-off can pair
# them. Constant and equal registers may still go, because
# set_keep_registers would also keep every enable multiplexer and no clock
# gate could be inferred.
set_register_policy keep
set_design_rules -same_polarity

# Gate the clocks of enabled registers. The inferred gates have their test
# enable tied low, and the scan swap moves it to scan_en. Up to 64 bits share
# one gate, with a tree behind it: left to the gate's drive, a set was split
# after about six bits, and every gate's clock pin loads the free-running tree.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits

# Read the RTL with the monitor as a black box. A scratch run may set the
# array size through ARRAY_CELLS.
set parameters {}
if {[info exists ::env(ARRAY_CELLS)]} {
  lappend parameters -parameter ARRAY_CELLS=$::env(ARRAY_CELLS)
}
read_rtl -top $top -blackbox droop_monitor {*}$parameters $rtl_files
link_design $top

# Keep the scan output hooks, which the stitcher rewires
set_dont_touch [get_cells u_core/u_scan_out*]

# Constrain the functional mode
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc -read_dir /opt/signoff $sdc_file

# Time the reset and test pins to CORE_CLK, and drop the reset's exceptions
# here only. An enable behind an untimed reset or a path exception gets no
# clock gate (SEQ-011).
unset_path_exceptions -from [get_ports rst_n]
set_input_delay 0.5 -clock CORE_CLK [get_ports {rst_n test_mode scan_en}]

# Aim CORE_CLK below its period. Built for 6.667 ns, the array step and the
# other adder and multiplexer trees come out too slow for the long wires of
# the placed design.
set_clock_uncertainty -setup $synth_setup_uncertainty [get_clocks CORE_CLK]

# Build and report
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_design_area
report_checks -path_count 3 -format end
report_checks -path_count 1
write_netlist $out_dir/synth.v
puts "synthesis: netlist written to $out_dir/synth.v"
