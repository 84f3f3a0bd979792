# Clock tree figures of one mode and corner

source flow/settings.tcl
source flow/clock_trees.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : $sdc_mode}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $threads

# Read the stage at one corner
read_db $flow_dir/$stage.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
} else {
  source flow/pad_loads.tcl
  estimate_parasitics -placement
}

# Write the arrival spread of each tree, counted from the pad pin of its
# clock pad. The board driver's delay into the bond pad stays out, since it
# depends on the board.
set block [ord::get_db_block]
set origin_ports [dict create core core_clk u_ref_clk_mux ref_clk u_spi_clk_mux spi_sck]
set out [open $flow_dir/clocks_${stage}_${mode}_$corner.txt w]
dict for {tree pins} [tree_sinks $test_clock_muxes] {
  set port [expr {$mode eq "func" ? [dict get $origin_ports $tree] : "core_clk"}]
  set pad_pin [get_pins [[port_pad $block $port] getName]/pad]
  set origin [expr {[sta::Pin_arrival $pad_pin rise max] * 1e9}]
  lassign [arrival_spread $pins $origin] least mean most unclocked
  set line [format "%s %s %s %d %d %.3f %.3f %.3f" $tree $mode $corner [llength $pins] $unclocked $least $mean $most]
  puts $out $line
  puts "clocks: $line"
}

# Write the worst slacks
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set line [format "slack %s %s %.3f %.3f %.3f %d %d" $mode $corner $setup $tns $hold \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts $out $line
puts "clocks: $line"
close $out

# Name the register clock pins that no clock reaches
foreach pin [all_registers -clock_pins] {
  if {abs([sta::Pin_arrival $pin rise max]) > 1e-3} {
    puts "clocks: no clock at [get_full_name $pin]"
  }
}

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
