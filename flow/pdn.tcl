# Beguinet-IEC power grid

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

read_db $flow_dir/floorplan.odb

# Join the supply pins of cells and macros to their nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build the core grid with rails, top mesh and ring
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4.0}] -extend_to_core_ring
# Keep the rail via stacks narrow. Stacks across the whole 6 um strap took
# the vertical tracks of Metal2 and Metal4 at every rail under each strap,
# and the gcells there held most of the global routing overflow.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps. The pitch puts at
# least one strap of each net over the short VDD! and VDDARRAY! pins.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Join the monitor's TopMetal1 supply stripes to the TopMetal2 straps
define_pdn_grid -name monitor_grid -macro -cells [list $monitor_master] -voltage_domains CORE \
  -grid_over_pg_pins
add_pdn_connect -grid monitor_grid -layers {TopMetal1 TopMetal2}

pdngen

# Tell on which side of the core a pad or a ring wire lies
proc side_of {core x0 y0 x1 y1} {
  if {$x1 <= [$core xMin]} {
    return west
  } elseif {$x0 >= [$core xMax]} {
    return east
  } elseif {$y1 <= [$core yMin]} {
    return south
  } elseif {$y0 >= [$core yMax]} {
    return north
  }
  return inside
}

# Turn a span of depths into the pad, and a width and shift along its edge,
# into a box. Depths count inward from the outer edge of the pad.
proc pad_span {box side dbu from to width shift} {
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set half [expr {$width / 2.0}]
  set middle_x [expr {($x0 + $x1) / 2.0 + $shift}]
  set middle_y [expr {($y0 + $y1) / 2.0 + $shift}]
  switch $side {
    west { set rect [list [expr {$x0 + $from}] [expr {$middle_y - $half}] [expr {$x0 + $to}] [expr {$middle_y + $half}]] }
    east { set rect [list [expr {$x1 - $to}] [expr {$middle_y - $half}] [expr {$x1 - $from}] [expr {$middle_y + $half}]] }
    south { set rect [list [expr {$middle_x - $half}] [expr {$y0 + $from}] [expr {$middle_x + $half}] [expr {$y0 + $to}]] }
    north { set rect [list [expr {$middle_x - $half}] [expr {$y1 - $to}] [expr {$middle_x + $half}] [expr {$y1 - $from}]] }
  }
  return [lmap value $rect {expr {round($value * $dbu)}}]
}

# Find the ring wires along each side
set core [$block getCoreArea]
set ring_wires {west {} east {} south {} north {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
        continue
      }
      set side [side_of $core [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$side ne "inside"} {
        dict lappend ring_wires $side $net_name $shape
      }
    }
  }
}

# Return 1 if a box keeps clear of every blocker on its layer. A blocker of
# the same net may also overlap the box, but not stand closer than the
# spacing without touching it, which leaves a notch.
proc clear_of {blockers net_name layer rect spacing} {
  lassign $rect x0 y0 x1 y1
  foreach {blocker_net blocker_layer bx0 by0 bx1 by1} $blockers {
    if {$blocker_layer ne $layer} {
      continue
    }
    set near [expr {$x0 < $bx1 + $spacing && $bx0 < $x1 + $spacing && $y0 < $by1 + $spacing && $by0 < $y1 + $spacing}]
    set touching [expr {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1}]
    if {$near && ($blocker_net ne $net_name || !$touching)} {
      return 0
    }
  }
  return 1
}

# Collect the top metal wires of the grid, which the links must not touch
set blockers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [string match TopMetal* [[$shape getTechLayer] getName]]} {
        lappend blockers $net_name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Link both supply pins of each core supply pad to their rings. A stub on
# TopMetal2 leaves the innermost top metal shape of the pin, with a landing
# drawn under it where that shape is on TopMetal1. A bridge then crosses the
# rings on the layer that runs across them on this side, so that it passes
# over the other net's ring. Stub and bridge overlap in the gap for a via.
# Each link slides along the pad to keep clear of the other net's straps.
set tech [[ord::get_db] getTech]
set core_pad_masters [list [dict get $supply_pads VDD] [dict get $supply_pads VSS]]
set spacing [expr {round($pad_strap_spacing * $dbu)}]
set linked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $core_pad_masters} {
    continue
  }
  set box [$inst getBBox]
  set side [side_of $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pad_depth [expr {[$master getHeight] / double($dbu)}]
  set reach [expr {[$master getWidth] / 2.0 / $dbu - $pad_strap_width / 2.0 - $pad_strap_spacing}]
  foreach net_name {VDD VSS} preferred [list [expr {-$reach / 2.0}] [expr {$reach / 2.0}]] {

    # Find the innermost top metal shape of the pin, in the pad's own frame.
    # The stub starts on the pin's own TopMetal2 shape where it has one, since
    # the supply pads' TopMetal2 obstruction reaches past the landing's start.
    set pin_end 0
    set stub_start 0
    foreach mpin [[[$inst findITerm [string tolower $net_name]] getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [string match TopMetal* [$layer getName]] && [$shape yMax] / double($dbu) > $pin_end} {
          set pin_layer [$layer getName]
          set pin_start [expr {[$shape yMin] / double($dbu)}]
          set pin_end [expr {[$shape yMax] / double($dbu)}]
        }
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
          set stub_start [expr {max($stub_start, [$shape yMin] / double($dbu))}]
        }
      }
    }
    set stub_start [expr {max($stub_start, $pin_start)}]

    # Measure the rings of this side as depths into the pad
    lassign [pad_span $box $side $dbu 0 0 0 0] edge_x edge_y
    set ring_near 1e9
    foreach {ring_net shape} [dict get $ring_wires $side] {
      switch $side {
        west { set near [expr {[$shape xMin] - $edge_x}]; set far [expr {[$shape xMax] - $edge_x}] }
        east { set near [expr {$edge_x - [$shape xMax]}]; set far [expr {$edge_x - [$shape xMin]}] }
        south { set near [expr {[$shape yMin] - $edge_y}]; set far [expr {[$shape yMax] - $edge_y}] }
        north { set near [expr {$edge_y - [$shape yMax]}]; set far [expr {$edge_y - [$shape yMin]}] }
      }
      set ring_near [expr {min($ring_near, $near / double($dbu))}]
      if {$ring_net eq $net_name} {
        set ring_far [expr {$far / double($dbu)}]
      }
    }
    set gap_middle [expr {($pad_depth + $ring_near) / 2.0}]
    set bridge_layer [expr {$side in {west east} ? "TopMetal2" : "TopMetal1"}]
    set spans [list TopMetal2 $stub_start [expr {$gap_middle + 4.0}] $bridge_layer [expr {$gap_middle - 4.0}] $ring_far]
    if {$pin_layer eq "TopMetal1"} {
      lappend spans TopMetal1 $pin_start $pin_end
    }

    # Slide the link to the nearest place clear of other nets
    set shifts {}
    for {set step 0} {$step <= 2 * $reach} {incr step} {
      foreach shift [list [expr {$preferred + $step}] [expr {$preferred - $step}]] {
        if {abs($shift) <= $reach} {
          lappend shifts $shift
        }
      }
    }
    set placed 0
    foreach shift $shifts {
      set boxes {}
      foreach {layer from to} $spans {
        lappend boxes $layer [pad_span $box $side $dbu $from $to $pad_strap_width $shift]
      }
      set clear 1
      foreach {layer rect} $boxes {
        set clear [expr {$clear && [clear_of $blockers $net_name $layer $rect $spacing]}]
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      puts "pdn: no room to link [$inst getName] to $net_name"
      continue
    }

    # Draw landing, stub and bridge
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach {layer rect} $boxes {
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
      lappend blockers $net_name $layer {*}$rect
    }
    incr linked
  }
}
puts "pdn: $linked supply pins of core supply pads linked to the rings"

# Drop the vias between the links and the rings, with the grids above kept
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}
pdngen

# Join the pad ring supplies of the other pads, which they share by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
puts "pdn: written to $flow_dir/pdn.odb"
