# Beguinet-IEC placement

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count $threads

# Read the grid and the constraints
read_db $flow_dir/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc $sdc_file
source flow/pad_loads.tcl
source $rc_script
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
set_routing_layers -signal $routing_layers

# Keep the scan output hooks and the scan enable, which the stitcher rewires
# and buffers, from the repairs of timing-driven placement
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  [$block findInst [string map {/ \\/} [format $scan_out_hook $chain]]] setDoNotTouch 1
}
set scan_en_pad [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
[[$scan_en_pad findITerm p2c] getNet] setDoNotTouch 1

# Place globally
set start [clock seconds]
global_placement -density $place_density {*}$place_options
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Release the array regions. They keep each array cell together in global
# placement, but legalization keeps every other cell out of them, which
# pushed repair buffers up to 260 um away.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Stitch the chains by location
source flow/scan_stitch.tcl

# Spread the tie cells, which synthesis shares among thousands of pins
repair_tie_fanout $tie_high_cell/$tie_high_pin
repair_tie_fanout $tie_low_cell/$tie_low_pin

# Repair slew, load and fan-out
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
source flow/capture_bounds.tcl
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
puts "place: timing repair took [expr {[clock seconds] - $start}] s"

# Legalize and join the supply pins of the new cells
detailed_placement
global_connect
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}
report_design_area
puts "place: [sta::endpoint_violation_count max] endpoints fail setup"

# Save
write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
write_verilog -remove_cells $physical_cells $flow_dir/placed.v
puts "place: written to $flow_dir/placed.odb"
