# Beguinet-IEC global routing

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count $threads

# Read the clock trees at the slow corner
read_db $flow_dir/cts.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

# Set the layers and their capacity. Metal2 and Metal3 keep most of their
# tracks free for detailed routing, which crowding there slows down most.
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, keeping a result with overflow so that it can be judged
set start [clock seconds]
global_route -allow_congestion -verbose \
  -congestion_report_file $flow_dir/congestion.rpt \
  -guide_file $flow_dir/groute.guide
puts "groute: global routing took [expr {[clock seconds] - $start}] s"

# Report timing on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded
report_design_area

# Save
write_db $flow_dir/groute.odb
puts "groute: written to $flow_dir/groute.odb"
