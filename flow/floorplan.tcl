# Beguinet-IEC floorplan

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Read the views and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $monitor_lef
read_lef $bondpad_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $flow_dir/synth.v
link_design $top
set ::env(SIGNOFF_MODE) $sdc_mode
read_sdc $sdc_file

# Swap in the scan flops before the core is sized
source flow/scan_swap.tcl

# Add up the cells and macros that the core must hold
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# Size a square core for the starting utilization, on the site and row grid
set core_side [expr {sqrt(($cell_area + $macro_area) / $start_utilization)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set pad_row_depth [expr {$seal_ring_room + $bondpad_size + $pad_depth}]

# Grow the die if a side is short of room for its pads
set die_side [expr {max($core_width, $core_height) + 2.0 * ($pad_row_depth + $pad_to_core)}]
foreach side {west east south north} {
  set needed [expr {[llength [set pad_order_$side]] * $pad_width + 2.0 * $pad_row_depth}]
  set die_side [expr {max($die_side, $needed)}]
}
set die_side [expr {ceil($die_side / $site_width) * $site_width}]
set core_x [expr {round(($die_side - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2.0 / $row_height) * $row_height}]
set core_x1 [expr {$core_x + $core_width}]
set core_y1 [expr {$core_y + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_side]

initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y $core_x1 $core_y1]

# Lay tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the pad of each entry in a side's order. A signal pad is found by its
# port, and a supply pad by its cell, one with the side in its name first.
proc pad_instances {block side order supply_pads} {
  global used_pads
  set letter [string index $side 0]
  set pads {}
  foreach entry $order {
    if {[dict exists $supply_pads $entry]} {
      set master [dict get $supply_pads $entry]
      set found ""
      foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master || [info exists used_pads($name)]} {
          continue
        }
        if {$found eq ""} {
          set found $inst
        }
        if {[regexp "_${letter}\[0-9\]" $name]} {
          set found $inst
          break
        }
      }
    } else {
      set found ""
      foreach iterm [[[$block findBTerm $entry] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
          set found [$iterm getInst]
        }
      }
    }
    if {$found eq ""} {
      error "floorplan: no pad for $entry on the $side side"
    }
    set used_pads([$found getName]) 1
    lappend pads [$found getName]
  }
  return $pads
}

# Build the pad ring, leaving room for the seal ring. The bond pads carry
# the ports.
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring_room + $bondpad_size}]

# Place the pads, which the rows take from west to east and south to north
place_pads -row IO_WEST [lreverse [pad_instances $block west $pad_order_west $supply_pads]]
place_pads -row IO_EAST [lreverse [pad_instances $block east $pad_order_east $supply_pads]]
place_pads -row IO_SOUTH [pad_instances $block south $pad_order_south $supply_pads]
place_pads -row IO_NORTH [pad_instances $block north $pad_order_north $supply_pads]
place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Join the supply pads alone to their nets, so that their bond pads become
# the supply terminals and the grid is fed from them only
foreach {net_name sig_type} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
  if {[$block findNet $net_name] eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $sig_type
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [list [dict get $supply_pads VDD] [dict get $supply_pads VSS]]} {
    [$inst findITerm vdd] connect [$block findNet VDD]
    [$inst findITerm vss] connect [$block findNet VSS]
  } elseif {$master in [list [dict get $supply_pads IOVDD] [dict get $supply_pads IOVSS]]} {
    [$inst findITerm iovdd] connect [$block findNet IOVDD]
    [$inst findITerm iovss] connect [$block findNet IOVSS]
  }
}
# Join the rings inside the pad cells to the supply nets. Abutment gives
# each ring a net of its own, which the supply pads' pins short where they
# touch it.
foreach net [$block getNets] {
  if {![string match *_RING [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set supply [$block findNet [string toupper [[$iterm getMTerm] getName]]]
    if {$supply eq "NULL"} {
      error "floorplan: pad ring pin [[$iterm getMTerm] getName] has no supply net"
    }
    $iterm disconnect
    $iterm connect $supply
  }
  odb::dbNet_destroy $net
}

set pad_names [array names used_pads]
place_bondpad -bond $bondpad_cell -offset [list 5.0 [expr {-$bondpad_size}]] $pad_names
remove_io_rows

# Move the signal ports from the bond pads' TopMetal2 to their Metal5, which
# the bond pad pin also covers, so that no signal net reaches above the
# routing layers. The supply ports stay on the top metal.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $port_layer {*}$corners
    }
  }
}

# Find a macro by its hierarchical name. Names from the flat netlist carry
# escapes before separators and brackets, which are dropped for matching.
proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}

proc height_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Move an SRAM along x until the rails that it cuts end clear of the top
# straps. A rail that ends under a TopMetal1 strap gets a via stack beside
# the SRAM grid's own vias there, and the two break the cut spacing rules.
proc clear_of_straps {x width {direction both}} {
  global core_x top_strap_pitch top_strap_width site_width macro_row_halo
  set rail_gap $macro_row_halo
  set margin 3.0
  set step [expr {$top_strap_pitch / 2.0}]
  set first [expr {$core_x + $top_strap_pitch / 4.0}]
  for {set move 0} {$move <= $step / 2.0} {set move [expr {$move + $site_width}]} {
    set candidates [dict get [dict create \
      both [list [expr {$x + $move}] [expr {$x - $move}]] \
      west [list [expr {$x - $move}]]] $direction]
    foreach candidate $candidates {
      set clear 1
      foreach end [list [expr {$candidate - $rail_gap}] [expr {$candidate + $width + $rail_gap}]] {
        set offset [expr {fmod($end - $first + 100 * $step, $step)}]
        set distance [expr {min($offset, $step - $offset) - $top_strap_width / 2.0}]
        if {$distance < $margin} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "floorplan: no position near $x keeps the rails clear of the straps"
}

# Move a macro's base y by whole rows so that the gcells that its bottom
# and top edges cross keep the most of their height free. bottoms and tops
# are the edges' heights above the base; direction down moves it down only.
proc gcell_fit {y bottoms tops {direction both}} {
  global gcell_size gcell_fit_rows row_height
  set best_y $y
  set best_free -1.0
  for {set step 0} {$step <= $gcell_fit_rows} {incr step} {
    set candidates [list [expr {$y - $step * $row_height}]]
    if {$direction eq "both"} {
      lappend candidates [expr {$y + $step * $row_height}]
    }
    foreach candidate [lsort -unique $candidates] {
      set free $gcell_size
      foreach edge $bottoms {
        set free [expr {min($free, fmod($candidate + $edge, $gcell_size))}]
      }
      foreach edge $tops {
        set offset [expr {fmod($candidate + $edge, $gcell_size)}]
        set free [expr {min($free, $offset == 0.0 ? $gcell_size : $gcell_size - $offset)}]
      }
      if {$free > $best_free + 1e-6} {
        set best_free $free
        set best_y $candidate
      }
    }
  }
  puts [format "floorplan: base %.2f moved to %.2f, %.2f um of each edge gcell free" $y $best_y $best_free]
  return $best_y
}

# Fence the monitor into the north-east keep-out, its pins facing the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $monitor_master} {
    set monitor $inst
  }
}
set keepout_x [expr {$core_x1 - $keepout_size}]
set keepout_y [expr {$core_y1 - $keepout_size}]
place_fixed $monitor [expr {$core_x1 - [width_of $monitor]}] [expr {$core_y1 - [height_of $monitor]}] R0
create_blockage -region [list $keepout_x $keepout_y $core_x1 $core_y1]

# Stack the context SRAMs in the north band, facing the reload channel
set ctx_a [find_macro $block *u_ctx_store/u_ram_a/u_ram]
set ctx_b [find_macro $block *u_ctx_store/u_ram_b/u_ram]
set ctx_x [clear_of_straps [expr {$keepout_x - $keepout_channel - [width_of $ctx_a]}] [width_of $ctx_a] west]
set ctx_a_y [expr {$core_y1 - [height_of $ctx_a]}]
set ctx_b_y [expr {$ctx_a_y - $reload_channel - [height_of $ctx_b]}]
set ctx_b_y [gcell_fit $ctx_b_y [list 0.0] [list [height_of $ctx_b]] down]
place_fixed $ctx_a $ctx_x $ctx_a_y R0
place_fixed $ctx_b $ctx_x $ctx_b_y MX

# Keep the global placer's logic out of the channel between the context
# SRAMs and the keep-out, and out of the corner south-west of the keep-out,
# where the monitor's nets, the context read data and the nets that pass the
# keep-out meet. The blockages are soft: legalization and repairs may still
# use them.
set ctx_right [expr {$ctx_x + [width_of $ctx_a]}]
set dbu_fp [$block getDbUnitsPerMicron]
foreach box [list \
    [list $ctx_right $ctx_b_y $keepout_x $core_y1] \
    [list $ctx_right [expr {$keepout_y - $monitor_corner_band}] \
        [expr {$keepout_x + $monitor_corner_band}] $keepout_y]] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu_fp)}] [expr {round($y0 * $dbu_fp)}] \
      [expr {round($x1 * $dbu_fp)}] [expr {round($y1 * $dbu_fp)}]]
  $blockage setSoft
}

# Return the middle height of the pads of a port
proc port_pad_middle {block port} {
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match ${port}_* [$bterm getName]]} {
      continue
    }
    set box [[lindex [[$bterm getNet] getITerms] 0] getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Set each port's buffer pair beside its MAC band, centred on its pads and
# kept clear of the north band and the south band
set sram_height [height_of [find_macro $block *u_fbuf0/u_ram_lo/u_ram]]
set pair_height [expr {2 * $sram_height + $buffer_channel}]
foreach port {0 1 2 3} {
  set lower [find_macro $block *u_fbuf${port}/u_ram_lo/u_ram]
  set upper [find_macro $block *u_fbuf${port}/u_ram_hi/u_ram]
  if {$port < 2} {
    set x [expr {$core_x + $mac_band}]
  } else {
    set x [expr {$core_x1 - $mac_band - [width_of $lower]}]
  }
  set x [clear_of_straps $x [width_of $lower]]
  set right [expr {$x + [width_of $lower]}]
  set top_limit $core_y1
  if {$right > $ctx_x - $macro_channel} {
    set top_limit [expr {$ctx_b_y - $macro_channel}]
  }
  if {$right > $keepout_x} {
    set top_limit [expr {min($top_limit, $keepout_y - $macro_channel)}]
  }
  set bottom [expr {[port_pad_middle $block rmii$port] - $pair_height / 2.0}]
  set bottom [expr {min($bottom, $top_limit - $pair_height)}]
  set bottom [expr {max($bottom, $core_y + $south_band)}]
  set bottom [expr {floor($bottom / $row_height) * $row_height}]
  set bottom [gcell_fit $bottom [list 0.0 [expr {$sram_height + $buffer_channel}]] \
      [list $sram_height $pair_height]]
  if {$bottom + $pair_height > $top_limit || $bottom < $core_y + $south_band - $gcell_fit_rows * $row_height} {
    error "floorplan: the buffer pair of port $port left its band when fitted to the gcells"
  }
  place_fixed $lower $x $bottom MX
  place_fixed $upper $x [expr {$bottom + $sram_height + $buffer_channel}] R0
  set pair_bottom($port) $bottom
}
foreach {upper_port lower_port} {0 1 2 3} {
  if {$pair_bottom($lower_port) + $pair_height + $macro_channel > $pair_bottom($upper_port)} {
    error "floorplan: buffer pairs of ports $upper_port and $lower_port are closer than $macro_channel um"
  }
}

# Put the forwarding table above the south band, pins toward the classifier
set table [find_macro $block *u_fwd_table/u_ram/u_ram]
set table_x [expr {($core_x + $core_x1 - [width_of $table]) / 2.0}]
set table_x [clear_of_straps [expr {floor($table_x / $site_width) * $site_width}] [width_of $table]]
set table_y [gcell_fit [expr {$core_y + $south_band}] [list 0.0] [list [height_of $table]]]
place_fixed $table $table_x $table_y MX

# Check the channels between macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [expr {double(max($gap_x, $gap_y)) / $dbu}]
    if {$gap < $macro_channel} {
      error "floorplan: [$first getName] and [$second getName] are $gap um apart"
    }
  }
}

# Take the rows out from under the macros. The SRAMs' NWell reaches their
# edges and a cell's NWell reaches 0.24 um past its own, so a 2 um cut left
# 1.76 um of PWell between them, under the 1.8 um of NW.b1.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Keep wires off the SRAMs' edges. Their Metal1 is wide up to the boundary,
# which needs 0.22 um (M1.e), while the router spaced its Metal1 wires at
# 0.2 um from the obstruction along a pin edge. On Metal4 and Metal5 the
# router tapered clock trunks to the default width and spacing where it ran
# them on the first track beside an edge.
set band [expr {round($sram_edge_band * $dbu)}]
foreach inst $macros {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach layer_name $sram_edge_layers {
    set layer [[$block getTech] findLayer $layer_name]
    foreach {bx0 by0 bx1 by1} [list \
        [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0 \
        [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}] \
        [expr {$x0 - $band}] $y0 $x0 $y1 \
        $x1 $y0 [expr {$x1 + $band}] $y1] {
      odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    }
  }
}

# Gather the registers of each array cell by name
set stop_masters [concat [dict values $scan_flops] [list $clock_gate_cell $lockup_latch]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni [dict values $scan_flops]} {
    continue
  }
  if {[regexp {u_array/g_cell\[([0-9]+)\]\.u_cell/} [string map {\\ {}} [$inst getName]] -> position]} {
    lappend array_members($position) $inst
  }
}

proc cell_area {inst dbu} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Walk back from each array cell's registers through its logic, up to other
# registers, macros and pads. Logic that a single array cell reads joins that
# cell's group, and logic shared by several, such as the step data fan-out,
# stays free.
proc fanin_logic {registers stop_masters} {
  set seen {}
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[dict exists $seen $driver] || ![$master isCore] || [$master getName] in $stop_masters} {
          continue
        }
        dict set seen $driver 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $seen]
}

foreach position [array names array_members] {
  foreach inst [fanin_logic $array_members($position) $stop_masters] {
    dict lappend logic_owners $inst $position
  }
}
foreach inst [dict keys $logic_owners] {
  set owners [lsort -unique [dict get $logic_owners $inst]]
  if {[llength $owners] == 1} {
    lappend array_members([lindex $owners 0]) $inst
  }
}
foreach position [array names array_members] {
  set array_area($position) 0.0
  foreach inst $array_members($position) {
    set array_area($position) [expr {$array_area($position) + [cell_area $inst $dbu]}]
  }
}

# Fold the array into a ring of two rows below the reload channel, between
# the buffer bands. Cells 0 to n/2-1 run east along the top row and the rest
# come back west along the bottom row, so every neighbour link, the wrap
# included, spans one cell. Each region holds its cell's registers and own
# logic at the array density.
#
# The ring stays a full lane away from the buffer pairs. The SRAMs block
# Metal1 to Metal4, so every vertical wire that passes a pair, and every wire
# that leaves its channel, turns in the lane beside the pair's inner end.
set positions [lsort -integer [array names array_members]]
if {[llength $positions] != $array_cells} {
  puts "floorplan: [llength $positions] array cells found by name, no array regions"
} else {
  set largest [tcl::mathfunc::max {*}[lmap position $positions {set array_area($position)}]]
  set row_cells [expr {$array_cells / 2}]
  set ring_x0 [expr {$core_x + $mac_band + [width_of $upper] + $ring_clearance}]
  set ring_x1 [expr {$core_x1 - $mac_band - [width_of $upper] - $ring_clearance}]
  set region_width [expr {($ring_x1 - $ring_x0) / $row_cells}]
  set region_height [expr {$largest / $array_density / $region_width}]
  set ring_top [expr {$ctx_b_y - $macro_channel}]
  foreach position $positions {
    set column [expr {$position < $row_cells ? $position : $array_cells - 1 - $position}]
    set row [expr {$position < $row_cells ? 0 : 1}]
    set x0 [expr {round(($ring_x0 + $column * $region_width) * $dbu)}]
    set y1 [expr {round(($ring_top - $row * $region_height) * $dbu)}]
    set x1 [expr {$x0 + round($region_width * $dbu)}]
    set y0 [expr {$y1 - round($region_height * $dbu)}]
    set region [odb::dbRegion_create $block array_cell_$position]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region array_cell_$position]
    foreach inst $array_members($position) {
      $group addInst $inst
    }
    puts [format "floorplan: array cell %d holds %d cells, %.0f um2" $position \
      [llength $array_members($position)] $array_area($position)]
  }
  puts [format "floorplan: array ring of %d regions of %.0f x %.0f um" $array_cells $region_width $region_height]
}

# Report and save
report_design_area
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
puts "floorplan: written to $flow_dir/floorplan.odb"
