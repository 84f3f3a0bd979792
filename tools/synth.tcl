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

# Keep every register of the RTL, so sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the monitor as a black box
read_rtl -top $top -blackbox droop_monitor $rtl_files
link_design $top

# Keep the scan output hooks, which the stitcher rewires
set_dont_touch [get_cells u_core/u_scan_out*]

# Constrain the functional mode
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc -read_dir /opt/signoff $sdc_file

# Cut rst_n from data pins. It reaches them only through the reset bypass of
# test mode, and a case analysis here cuts no path behind its own load pin, so
# that path would set the aim for the whole clock (FLOW-042).
set_false_path -setup -from [get_ports rst_n]

# Build and report
synthesize -stages $out_dir/stages
report_results
report_design_area
report_checks -path_count 3 -format end
report_checks -path_count 1
write_netlist $out_dir/synth.v
puts "synthesis: netlist written to $out_dir/synth.v"
