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

# Close the monitor's keep-out to other nets' wires, but for one channel to
# each of its signal pins on the layer that reaches the pin straight on:
# Metal3 from the west, Metal4 from the south with a via onto the pin in the
# 1.2 um strip that the monitor's LEF leaves free. A channel holds one layer
# and ends at the monitor, so another net can neither pass through nor
# change layer inside it.
proc keepout_channel_boxes {area opens} {
  # Cut the area into slabs at the open boxes' x edges and merge equal free
  # y spans of neighbouring slabs
  lassign $area ax0 ay0 ax1 ay1
  set xs [list $ax0 $ax1]
  foreach box $opens {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($ax0, min($ax1, $x0))}] [expr {max($ax0, min($ax1, $x1))}]
  }
  set xs [lsort -integer -unique $xs]
  set boxes {}
  set running {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set spans {}
    foreach box $opens {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb && $y1 > $ay0 && $y0 < $ay1} {
        lappend spans [list [expr {max($ay0, $y0)}] [expr {min($ay1, $y1)}]]
      }
    }
    set free {}
    set y $ay0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $ay1} {
      lappend free [list $y $ay1]
    }
    set next {}
    foreach span $free {
      if {[dict exists $running $span]} {
        dict set next $span [dict get $running $span]
        dict unset running $span
      } else {
        dict set next $span $xa
      }
    }
    dict for {span x0} $running {
      lassign $span y0 y1
      lappend boxes [list $x0 $y0 $xa $y1]
    }
    set running $next
  }
  dict for {span x0} $running {
    lassign $span y0 y1
    lappend boxes [list $x0 $y0 $ax1 $y1]
  }
  return $boxes
}

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set monitor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $monitor_master} {
    set monitor $inst
  }
}
if {$monitor eq "" || [$monitor getOrient] ne "R0"} {
  error "groute: the monitor $monitor_master is missing or not placed north up"
}
set monitor_box [$monitor getBBox]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set keepout [list [expr {$core_x1 - round($keepout_size * $dbu)}] \
    [expr {$core_y1 - round($keepout_size * $dbu)}] $core_x1 $core_y1]
lassign $keepout keepout_x keepout_y
set monitor_x [$monitor_box xMin]
set monitor_y [$monitor_box yMin]
set margin [expr {round($monitor_channel_margin * $dbu)}]
set strip [expr {round($monitor_pin_strip * $dbu)}]
set opens [dict create Metal1 {} Metal2 {} Metal3 {} Metal4 {} Metal5 {}]
set channels 0
foreach iterm [$monitor getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer_name [[$geometry getTechLayer] getName]
      set x0 [expr {$monitor_x + [$geometry xMin]}]
      set y0 [expr {$monitor_y + [$geometry yMin]}]
      set x1 [expr {$monitor_x + [$geometry xMax]}]
      set y1 [expr {$monitor_y + [$geometry yMax]}]
      if {$layer_name ne "Metal3"} {
        error "groute: monitor pin [[$iterm getMTerm] getName] is on $layer_name, not Metal3"
      }
      if {$x0 == $monitor_x} {
        dict lappend opens Metal3 [list $keepout_x [expr {$y0 - $margin}] \
            [expr {$monitor_x + $strip}] [expr {$y1 + $margin}]]
      } elseif {$y0 == $monitor_y} {
        dict lappend opens Metal4 [list [expr {$x0 - $margin}] $keepout_y \
            [expr {$x1 + $margin}] [expr {$monitor_y + $strip}]]
        dict lappend opens Metal3 [list [expr {$x0 - $margin}] $monitor_y \
            [expr {$x1 + $margin}] [expr {$monitor_y + $strip}]]
      } else {
        error "groute: monitor pin [[$iterm getMTerm] getName] is on neither its west nor its south edge"
      }
      incr channels
    }
  }
}
# Join channels that lie closer than one track, as those of the south pins
# do. The strip between two of them holds no wire of its own, and a jog of
# the router from one channel into the next crossed it as a short on
# Metal4 (layout runs power-1 and power-5, count[11] of the monitor).
proc join_close_boxes {boxes gap} {
  set joined {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $joined] > 0} {
      lassign [lindex $joined end] jx0 jy0 jx1 jy1
      if {$x0 - $jx1 < $gap && $y0 == $jy0 && $y1 == $jy1} {
        lset joined end [list $jx0 $jy0 [expr {max($jx1, $x1)}] $jy1]
        continue
      }
    }
    lappend joined $box
  }
  return $joined
}
foreach layer_name {Metal3 Metal4} {
  dict set opens $layer_name [join_close_boxes [dict get $opens $layer_name] [expr {round($site_width * $dbu)}]]
}

set obstructions 0
dict for {layer_name layer_opens} $opens {
  set layer [$tech findLayer $layer_name]
  foreach box [keepout_channel_boxes $keepout $layer_opens] {
    odb::dbObstruction_create $block $layer {*}$box
    incr obstructions
  }
}
puts "groute: monitor keep-out closed by $obstructions routing blockages, $channels pin channels"

# Protect the macro edges before the first route, so that it plans the
# diodes' wires with the rest
source flow/macro_diodes.tcl
set diode_master [[ord::get_db] findMaster $antenna_diode_cell]
set diode_count [add_macro_diodes $block $diode_master $bondpad_cell macro_diode]
puts "groute: $diode_count diodes at macro pins"
detailed_placement
global_connect
check_placement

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
