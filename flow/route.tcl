# Beguinet-IEC global routing

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count $threads

# Read the clock trees at both corners
define_corners slow fast
read_db $flow_dir/cts.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::env(SIGNOFF_MODE) $sdc_mode
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/pad_loads.tcl
source $rc_script
set_dont_use $dont_use_cells

# Close the monitor's keep-out to other nets' wires. The monitor's pins lie
# within 30 um of its south-west corner, so two corridors stay open there,
# west and south of the monitor, each a dead end for any other net. Its LEF
# leaves Metal3 to Metal5 free, so those are closed over it too, but for a
# 1 um strip along each corridor where its pins are. The strips do not meet
# at its corner, which would join the corridors into a way through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $monitor_master} {
    set monitor_box [$inst getBBox]
  }
}
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set keepout_x [expr {$core_x1 - round($keepout_size * $dbu)}]
set keepout_y [expr {$core_y1 - round($keepout_size * $dbu)}]
set monitor_x [$monitor_box xMin]
set monitor_y [$monitor_box yMin]
set corridor [expr {round($monitor_corridor * $dbu)}]
set strip [expr {round(1.0 * $dbu)}]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[$block getTech] findLayer $layer_name]
  set boxes [list \
      $keepout_x $keepout_y $monitor_x $monitor_y \
      $keepout_x [expr {$monitor_y + $corridor}] $monitor_x $core_y1 \
      [expr {$monitor_x + $corridor}] $keepout_y $core_x1 $monitor_y]
  if {$layer_name in {Metal3 Metal4 Metal5}} {
    lappend boxes \
      [expr {$monitor_x + $strip}] [expr {$monitor_y + $strip}] $core_x1 $core_y1 \
      [expr {$monitor_x + $corridor}] $monitor_y $core_x1 [expr {$monitor_y + $strip}] \
      $monitor_x [expr {$monitor_y + $corridor}] [expr {$monitor_x + $strip}] $core_y1 \
      $monitor_x $monitor_y [expr {$monitor_x + $strip}] [expr {$monitor_y + $strip}]
  }
  foreach {x0 y0 x1 y1} $boxes {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# Set the layers and their capacity. Metal2 and Metal3 keep most of their
# tracks free for detailed routing, which crowding there slows down most.
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, keeping a result with overflow so that it can be judged
set start [clock seconds]
global_route -allow_congestion -verbose \
  -congestion_report_file $flow_dir/congestion.rpt
puts "groute: global routing took [expr {[clock seconds] - $start}] s"

# Report both corners on the routed wires
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "groute: $stage, $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
  }
}
estimate_parasitics -global_routing
report_corners routed
report_checks -path_delay min -group_path_count 5 -format end

# Repair hold on the global routes in the field mode, then in the test modes
# with scan_en free, as after the clock tree. The router follows the new
# buffers incrementally.
global_route -start_incremental
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
delete_clock [get_clocks {REF_CLK SPI_SCK}]
set ::env(SIGNOFF_MODE) capture
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
puts "groute: hold repair took [expr {[clock seconds] - $start}] s"
detailed_placement
global_connect
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion.rpt
write_guides $flow_dir/groute.guide

# Report the test modes, then the field mode
estimate_parasitics -global_routing
puts "groute: test modes, scan_en free"
report_corners repaired
delete_clock [get_clocks CORE_CLK]
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc $sdc_file
estimate_parasitics -global_routing
puts "groute: field mode"
report_corners repaired
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded
report_design_area

# Save
write_db $flow_dir/groute.odb
write_def $flow_dir/groute.def
puts "groute: written to $flow_dir/groute.odb"
