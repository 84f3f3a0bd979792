# Beguinet-IEC ECO 2 on the final database of release 1.5

source flow/settings.tcl
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/eco1/flow"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco2/flow"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
file mkdir $eco_dir

# Read the released chip and its extracted wires at both corners
define_corners slow fast
read_db $release_dir/final.odb
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow $release_dir/final.spef
read_spef -corner fast $release_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc load_mode {mode} {
  global sdc_file
  if {[llength [all_clocks]] > 0} {
    delete_clock [all_clocks]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
  if {$mode eq "func"} {
    source flow/capture_bounds.tcl
  }
}

proc report_mode {mode} {
  load_mode $mode
  puts "eco2: $mode mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Record every start cell's place and master, and the pins of every signal net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins $block]
report_mode func
report_mode capture

# Take the fillers out for the new cells, and hold every start cell in place
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "eco2: [llength $held] start cells held in place"

# Add the logic
source flow/eco2_logic.tcl

# Stitch one cut register into each chain, so that the chains stay balanced
# within one flip-flop. A cut register goes right behind its busy_q where
# that chain is its own, else behind the nearest flip-flop of its chain that
# sits on the CORE_CLK tree and is followed by another such flip-flop, so
# that no lockup latch is needed. The ports and chains are matched for the
# least total distance.
proc read_chains {file} {
  global chain_header chain_cells
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line kind name
    if {$kind eq "chain"} {
      set chain $name
      set chain_header($chain) $line
      set chain_cells($chain) {}
    } else {
      lappend chain_cells($chain) [list $kind $name]
    }
  }
  close $handle
}
read_chains $release_dir/chains.txt

proc chain_insert {chain after flop} {
  global chain_header chain_cells
  set cells $chain_cells($chain)
  set index [lsearch -exact -index 1 $cells $after]
  if {$index < 0 || $index == [llength $cells] - 1 || [lindex $cells $index+1 0] ne "flop"} {
    error "eco2: $after is not followed by a flop in chain $chain"
  }
  set next [register [lindex $cells $index+1 1]]
  set new [register $flop]
  [$new findITerm SCD] connect [pin_net $next SCD]
  move_pin $next SCD [pin_net $new Q]
  set chain_cells($chain) [linsert $cells $index+1 [list flop $flop]]
  lassign $chain_header($chain) kind number port count
  set chain_header($chain) "chain $number $port [expr {$count + 1}]"
  puts "eco2: $flop into chain $chain behind $after, before [lindex $cells $index+1 1]"
}

proc chain_of {flop} {
  global chain_cells
  foreach chain [array names chain_cells] {
    if {[lsearch -exact -index 1 $chain_cells($chain) $flop] >= 0} {
      return $chain
    }
  }
  error "eco2: $flop is in no chain"
}

# Root of the clock that reaches a flip-flop through buffers, inverters and
# clock gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      set net [pin_net $driver [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]]
    } else {
      return [plain [$driver getName]]
    }
  }
}

proc nearest_core_flop {chain inst root} {
  global chain_cells
  lassign [$inst getLocation] x y
  set best ""
  set cells $chain_cells($chain)
  foreach cell [lrange $cells 0 end-1] following [lrange $cells 1 end] {
    if {[lindex $cell 0] ne "flop" || [lindex $following 0] ne "flop"} {
      continue
    }
    set flop [register [lindex $cell 1]]
    lassign [$flop getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {[clock_root $flop] eq $root && [clock_root [register [lindex $following 1]]] eq $root} {
      set best [list $distance [lindex $cell 1]]
    }
  }
  return $best
}

set chains [lsort -integer [array names chain_cells]]
if {[llength $chains] != 4} {
  error "eco2: [llength $chains] chains, expected four"
}
foreach port {0 1 2 3} {
  set busy_name "u_core/u_egress$port/busy_q\$_DFFE_PN0P_"
  set busy [register $busy_name]
  set root [clock_root $busy]
  set own [chain_of $busy_name]
  foreach chain $chains {
    if {$chain eq $own} {
      set place($port,$chain) [list 0 $busy_name]
    } else {
      set place($port,$chain) [nearest_core_flop $chain $busy $root]
    }
  }
}
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}
set best ""
foreach order [permutations $chains] {
  set total 0
  foreach port {0 1 2 3} chain $order {
    if {$place($port,$chain) eq ""} {
      set total ""
      break
    }
    set total [expr {$total + [lindex $place($port,$chain) 0]}]
  }
  if {$total ne "" && ($best eq "" || $total < [lindex $best 0])} {
    set best [list $total $order]
  }
}
if {$best eq ""} {
  error "eco2: no way to put one cut register into each chain"
}
foreach port {0 1 2 3} chain [lindex $best 1] {
  lassign $place($port,$chain) distance after
  chain_insert $chain $after "u_core/u_egress$port/cut_q\$_DFF_PN0_"
  puts [format "eco2: cut register of port %d in chain %d, %.1f um from busy_q" $port $chain \
    [expr {double($distance) / $dbu}]]
}
set handle [open $eco_dir/chains.txt w]
foreach chain [lsort -integer [array names chain_header]] {
  puts $handle $chain_header($chain)
  foreach cell $chain_cells($chain) {
    puts $handle [join $cell]
  }
  puts "eco2: $chain_header($chain)"
}
close $handle

# Put each cut register beside its busy_q, and each new gate at the mean
# place of the cells that its output drives, so that the logic sits in
# front of its registers. A gate whose loads are not placed yet waits.
proc place_beside {inst twin} {
  lassign [$twin getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set unplaced {}
foreach inst $eco_cells {
  set beside ""
  foreach port {0 1 2 3} {
    if {$inst eq $cut_flop($port)} {
      set beside [register "u_core/u_egress$port/busy_q\$_DFFE_PN0P_"]
    }
  }
  if {$beside ne ""} {
    place_beside $inst $beside
  } else {
    lappend unplaced $inst
  }
}
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco2: no placed load for [llength $waiting] new cells"
  }
  set unplaced $waiting
}
detailed_placement
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco2: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repair setup and hold of the new paths alone. Every start cell and net is
# left as it is, but for the nets that the change made or that feed a new
# timing end, because a repair of the whole chip on these parasitics pads
# thousands of ends under the hold margin that sign-off passes. The reset
# nets that the time-stamp registers joined are opened too.
report_mode func
report_checks -path_delay min_max -group_path_count 3 -format end
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set repair_nets {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend repair_nets [$net getName]
    }
  }
}
lappend repair_nets {*}[lmap net $reset_nets {$net getName}]
set repair_nets [lsort -unique $repair_nets]
foreach name $repair_nets {
  unset_dont_touch [get_nets [string map {\\ {}} $name]]
}
foreach inst $eco_cells {
  unset_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}
puts "eco2: [llength $repair_nets] nets open to the repair"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
load_mode capture
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
report_mode capture
repair_timing -setup -setup_margin $setup_margin
report_mode func
report_checks -path_delay min_max -group_path_count 3 -format end
report_mode capture
report_checks -path_delay min_max -group_path_count 3 -format end

# Free every cell and net again, or the global connection leaves the fill's
# supply pins open and the database keeps the marks
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_placement
check_placement

# Let the start cells go again, and prove that none of them moved
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
set resized 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added "[[$inst getMaster] getName] $name"
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {[$inst getLocation] ne $location} {
    puts "eco2: moved [$inst getName] from $location to [$inst getLocation]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco2: resized [$inst getName] from $master to [[$inst getMaster] getName]"
    incr resized
  }
}
foreach cell [lsort $added] {
  puts "eco2: added $cell"
}

# Name the pins that each new hold buffer drives
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts "eco2: hold buffer [$inst getName] drives [join $loads {, }]"
}
puts "eco2: [llength $added] cells added, $moved start cells moved, $resized resized"
if {$moved > 0} {
  error "eco2: $moved start cells moved"
}

# Drop the wires of every net whose pins changed, so that the router
# connects them anew
set after [net_pins $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco2: $rerouted nets changed"
global_route -end_incremental -congestion_report_file $eco_dir/eco2_congestion.rpt

# Route the changed nets, repair antennas on them, and fill the rows again
detailed_route -output_drc $eco_dir/eco2_drc.rpt -verbose 1
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
detailed_route -output_drc $eco_dir/eco2_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $eco_dir/eco2_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
puts "eco2: written to $eco_dir/final.odb"

# Extract the final wires and report every mode at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
puts "eco2: parasitics written to $eco_dir/final.spef"
report_mode func
report_mode capture
report_mode shift
