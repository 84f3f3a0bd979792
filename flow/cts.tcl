# Beguinet-IEC clock trees

source flow/settings.tcl
source flow/clock_trees.tcl
source tools/layout_hooks.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count $threads

# Read the placed design at both corners
define_corners slow fast
read_db $flow_dir/placed.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fix each test clock mux at the core edge, halfway between the core clock
# pad and the pad of its own clock, so that the functional and the test
# clock reach it over the same length of wire. Left movable, the tree
# builder takes it to the middle of its registers.
set core_pad [port_pad $block core_clk]
set core_root [[$core_pad findITerm p2c] getNet]
set core_edge [[$block getCoreArea] yMin]
foreach mux $test_clock_muxes port {ref_clk spi_sck} {
  set inst [$block findInst $mux/u_cell]
  set pad_x [lindex [[port_pad $block $port] getLocation] 0]
  set core_x [lindex [$core_pad getLocation] 0]
  $inst setLocation [expr {($pad_x + $core_x) / 2}] [expr {$core_edge + 2 * round($row_height * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach mux $test_clock_muxes {
  [$block findInst $mux/u_cell] setPlacementStatus FIRM
}

# Take the test inputs of the muxes off the core clock for the build. As
# sinks of the core tree they would sit at its leaves, and the register trees
# behind them would then run twice the insertion delay in the test modes.
foreach mux $test_clock_muxes {
  [[$block findInst $mux/u_cell] findITerm A1] disconnect
}

# Build the trees, balanced and without skew on purpose. The slew aim at
# the registers is set to 120 ps at the slow corner: the libraries' own
# aim of 92.5 ps made the tree repeat its upper nets, 331 buffers and 5.8 mW
# of the core tree on layout run power-9, where 120 ps left 118 buffers and
# 2.6 mW (power-10). Sign-off holds clock pins to 150 ps at typical.
estimate_parasitics -placement
set start [clock seconds]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none \
  {*}[clock_tree_options $clock_leaf_slew]
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# Hang the test inputs on the core clock pad again
foreach mux $test_clock_muxes {
  [[$block findInst $mux/u_cell] findITerm A1] connect $core_root
}
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/pad_loads.tcl
estimate_parasitics -placement

# Delay the root of each tree until its mean insertion delay from the pad
# reaches that of the latest tree, and at least the target, so that the
# trees stay aligned in the test modes, where CORE_CLK drives all three. A
# strong buffer takes over the root net, and delay cells go in ahead of it.
set sinks [tree_sinks $test_clock_muxes]
set aim $clock_insertion_target
dict for {tree pins} $sinks {
  lassign [arrival_spread $pins] least mean most
  dict set means $tree $mean
  set aim [expr {max($aim, $mean)}]
}
puts [format "cts: trees aligned to %.3f ns" $aim]
set delay_cells {}
dict for {tree pins} $sinks {
  set mean [dict get $means $tree]
  set name [string map {u_ {} _clk_mux {}} $tree]
  if {$tree eq "core"} {
    set driver $core_pad
    set root_name [$core_root getName]
  } else {
    set driver [$block findInst $tree/u_cell]
    set root_name [[[$driver findITerm X] getNet] getName]
  }
  set before $mean
  set count 0
  set step 0.0
  if {$mean + $clock_delay_step / 2 < $aim} {
    set loads [get_pins -of_objects [get_nets $root_name] -filter "direction == input"]
    set loads [lmap pin $loads {if {[string match *_clk_mux/u_cell/A1 [get_full_name $pin]]} continue; set pin}]
    set location [list [expr {[lindex [$driver getLocation] 0] / double($dbu)}] [expr {$core_edge / double($dbu) + 3 * $row_height}]]
    set root [insert_buffer -buffer_cell $clock_root_cell -load_pins $loads -location $location \
      -buffer_name clock_root_${name}_ -net_name clock_root_${name}_net_]
    lappend delay_cells $root
    set root_input [get_pins -of_objects $root -filter "direction == input"]
    estimate_parasitics -placement
    lassign [arrival_spread $pins] least mean most
    while {$mean + $step / 2 < $aim && $count < 60} {
      set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins $root_input -location $location \
        -buffer_name clock_delay_${name}_ -net_name clock_delay_${name}_net_]
      lappend delay_cells $delay
      estimate_parasitics -placement
      set last $mean
      lassign [arrival_spread $pins] least mean most
      set step [expr {$mean - $last}]
      incr count
    }
  }
  lassign [arrival_spread $pins] least mean most
  puts [format "cts: tree %s of %d sinks, mean insertion %.3f ns, %d delay cells, now %.3f ns (%.3f to %.3f)" \
    $tree [llength $pins] $before $count $mean $least $most]
}
foreach cell $delay_cells {
  set_dont_touch $cell
}

# Give the trunks above the leaf buffers and clock gates twice the width and
# spacing. The walk stops at the clock gates, because the rule on their short
# local branches took Metal2 tracks inside the logic.
create_ndr -name $clock_trunk_rule -width *$clock_trunk_scale -spacing *$clock_trunk_scale
set kinds {}
set trunks 0
set queue [list $core_root]
foreach mux $test_clock_muxes {
  lappend queue [[[$block findInst $mux/u_cell] findITerm X] getNet]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[string map {\\/u_cell {} /u_cell {}} [$inst getName]] in $test_clock_muxes} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master]} {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      set repeater [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      dict set kinds $master $repeater
    }
    if {![dict get $kinds $master]} {
      set trunk 0
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$trunk} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on rule $clock_trunk_rule"

# Keep the scan enable tree out of the repairs. Under the case analysis of
# the field mode its nets are constant, and setup repair removed 900 of its
# buffers, which left scan_en pins over the fanout limit.
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair setup, then hold with the margin that the SRAM inputs need
source flow/capture_bounds.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "cts: functional repair took [expr {[clock seconds] - $start}] s"

# Repair setup in capture mode. Every register runs on CORE_CLK there, so
# paths inside the REF_CLK and SPI_SCK domains, which have 20 and 40 ns in
# the field, must meet the at-speed period too. The functional clocks are
# deleted first, which also drops their port delays and crossing exceptions.
delete_clock [get_clocks {REF_CLK SPI_SCK}]
set ::env(SIGNOFF_MODE) capture
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
puts "cts: capture setup repair took [expr {[clock seconds] - $start}] s"

# Repair the field mode again, since the capture repair resizes cells on
# field paths too
delete_clock [get_clocks CORE_CLK]
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc $sdc_file
source flow/capture_bounds.tcl
estimate_parasitics -placement
report_worst_slack -max
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "cts: second functional repair took [expr {[clock seconds] - $start}] s"

# Repair hold in the test modes too, with scan_en left free so that shift
# and capture paths are both timed
delete_clock [get_clocks {REF_CLK SPI_SCK}]
set ::env(SIGNOFF_MODE) capture
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "cts: test mode hold repair took [expr {[clock seconds] - $start}] s"

# Legalize and join the supply pins of the new cells
detailed_placement
global_connect
check_placement -verbose

# Report the test modes, then the field mode
estimate_parasitics -placement
puts "cts: test modes, scan_en free"
report_worst_slack -max
report_worst_slack -min
delete_clock [get_clocks CORE_CLK]
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc $sdc_file
estimate_parasitics -placement
puts "cts: field mode"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_clock_latency
report_design_area

# Save
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
puts "cts: written to $flow_dir/cts.odb"
