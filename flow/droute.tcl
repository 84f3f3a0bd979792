# Beguinet-IEC detailed routing

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# Read the global routes at both corners
define_corners slow fast
read_db $flow_dir/groute.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the macro pins whose nets the hold repair has split
source flow/macro_diodes.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode_cell]
global_route -start_incremental
set diode_count [add_macro_diodes $block $diode_master $bondpad_cell macro_diode_split]
puts "droute: $diode_count more diodes at macro pins"

# Repair antennas on the global routes and route the diodes in
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/droute_congestion.rpt

# Fill the rows before routing. Decap cells are left out, because they
# break rule M1.b of the kit's deck.
filler_placement $filler_cells
global_connect
check_placement

# Route in detail
set start [clock seconds]
detailed_route -output_drc $flow_dir/droute_drc.rpt -verbose 1
puts "droute: detailed routing took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $flow_dir/antenna.rpt
check_wiring

# Save before extraction, which drops the router's patches
write_db $flow_dir/routed.odb
write_def $flow_dir/routed.def
puts "droute: written to $flow_dir/routed.odb"

# Report both corners on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/routed.spef
read_spef -corner slow $flow_dir/routed.spef
read_spef -corner fast $flow_dir/routed.spef
foreach corner {slow fast} {
  puts "droute: $corner corner"
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
