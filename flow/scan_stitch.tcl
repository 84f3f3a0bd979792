# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains_file [expr {[info exists ::env(CHAINS_FILE)] ? $::env(CHAINS_FILE) : "$flow_dir/chains.txt"}]

# Drop the escapes that flat names carry before separators and brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Return the instance that drives a net, or the empty string
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the core side net of the pad on a port
proc pad_core_net {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm p2c] ne "NULL"} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "scan: no input pad on $port"
}

# Trace a clock pin back to the root of its tree, a test clock mux or the
# clock pad. Inverters on the way are counted to find the active edge.
proc clock_root {iterm muxes} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set name [plain_name $driver]
    foreach mux $muxes {
      if {[string match $mux/* $name]} {
        return [list $mux $inversions]
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list $name $inversions]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set input ""
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq ""} {
      return [list $name $inversions]
    }
    set net [$input getNet]
  }
  error "scan: clock of [plain_name [$iterm getInst]] is too deep to trace"
}

# Find the scan flops, their trees and places
set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK] $test_clock_muxes] root inversions
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root [expr {$inversions % 2}] $x $y]
}
set flop_count [llength $flops]
set falling [llength [lsearch -all -index 2 $flops 1]]
puts "scan: $flop_count flops, $falling on falling edges"
foreach root [lsort -unique [lmap flop $flops {lindex $flop 1}]] {
  puts "scan: tree $root holds [llength [lsearch -all -exact -index 1 $flops $root]] flops"
}

# Split the flops into balanced chains by quadrant, next to their scan pads.
# Chain 0 takes the north-west, 1 the south-west, 2 the north-east and 3 the
# south-east.
set base [expr {$flop_count / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size($chain) [expr {$base + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
}
set by_x [lsort -integer -index 3 $flops]
set west_count [expr {$size(0) + $size(1)}]
set west [lsort -integer -decreasing -index 4 [lrange $by_x 0 [expr {$west_count - 1}]]]
set east [lsort -integer -decreasing -index 4 [lrange $by_x $west_count end]]
set members(0) [lrange $west 0 [expr {$size(0) - 1}]]
set members(1) [lrange $west $size(0) end]
set members(2) [lrange $east 0 [expr {$size(2) - 1}]]
set members(3) [lrange $east $size(2) end]

# Give a synchronizer's first stage a chain that holds other flops of its
# tree. Alone in its chain's segment of that tree it would end the segment
# and feed a lockup latch as well as its second stage. It trades places with
# the nearest flop of the CORE_CLK tree in the other chain, so that the
# chains stay balanced.
proc is_first_stage {flop} {
  return [string match *stage1_q* [plain_name [lindex $flop 0]]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach tree [lsort -unique [lmap flop $members($chain) {lindex $flop 1}]] {
    set segment [lsearch -all -inline -exact -index 1 $members($chain) $tree]
    if {[llength [lsearch -all -inline -not -glob [lmap flop $segment {plain_name [lindex $flop 0]}] *stage1_q*]]} {
      continue
    }
    set host ""
    for {set other 0} {$other < $scan_chains} {incr other} {
      if {$other == $chain} {
        continue
      }
      foreach flop [lsearch -all -inline -exact -index 1 $members($other) $tree] {
        if {![is_first_stage $flop]} {
          set host $other
        }
      }
    }
    if {$host eq ""} {
      error "scan: tree $tree holds only first stages of synchronizers"
    }
    foreach flop $segment {
      set best ""
      foreach candidate $members($host) {
        if {![string match *core_clk* [lindex $candidate 1]] || [is_first_stage $candidate]} {
          continue
        }
        set distance [expr {abs([lindex $candidate 3] - [lindex $flop 3]) + abs([lindex $candidate 4] - [lindex $flop 4])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set members($chain) [lreplace $members($chain) [lsearch -exact $members($chain) $flop] [lsearch -exact $members($chain) $flop] $best]
      set members($host) [lreplace $members($host) [lsearch -exact $members($host) $best] [lsearch -exact $members($host) $best] $flop]
      puts "scan: [plain_name [lindex $flop 0]] moves to chain $host, [plain_name [lindex $best 0]] to chain $chain"
    }
  }
}

# Order one tree's flops in serpentine bands, falling edges first so that
# no flop on a falling edge takes the value of its predecessor in one shift
proc serpentine {flops band} {
  set ordered {}
  foreach edge {1 0} {
    set rows {}
    foreach flop [lsearch -all -inline -index 2 $flops $edge] {
      dict lappend rows [expr {[lindex $flop 4] / $band}] $flop
    }
    set forward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      set row_flops [lsort -integer -index 3 [dict get $rows $row]]
      if {!$forward} {
        set row_flops [lreverse $row_flops]
      }
      lappend ordered {*}$row_flops
      set forward [expr {!$forward}]
    }
  }
  return $ordered
}

# Keep a synchronizer's first stage off the end of a tree's segment, where it
# would feed a lockup latch or the scan output as well as its second stage
proc end_off_first_stage {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *stage1_q* [plain_name [lindex $segment $index 0]]]} {
      break
    }
  }
  if {$index == $last} {
    return $segment
  }
  return [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
}

# Return the net on a flop's Q, making one if Q is unused
proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Tie a lockup latch's reset high from a tie cell of its own
proc tie_high {block db inst cell pin} {
  set tie [odb::dbInst_create $block [$db findMaster $cell] "[$inst getName]_tie"]
  set net [odb::dbNet_create $block "[$inst getName]_tie_net"]
  [$tie findITerm $pin] connect $net
  [$inst findITerm RESET_B] connect $net
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
}

# Stitch each chain tree by tree, the REF_CLK and SPI_SCK trees first so that
# the chain starts near its scan pad, with a lockup latch at each change of tree
set channel [open $chains_file w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set trees [lsort -unique [lmap flop $members($chain) {lindex $flop 1}]]
  set order {}
  foreach tree [concat [lsort [lsearch -all -inline -not -glob $trees *core_clk*]] [lsearch -all -inline -glob $trees *core_clk*]] {
    set segment [serpentine [lsearch -all -inline -exact -index 1 $members($chain) $tree] 100000]
    lappend order {*}[end_off_first_stage $segment]
  }

  set scan_in [format $scan_in_port $chain]
  set previous_net [pad_core_net $block $scan_in]
  set previous_flop ""
  puts $channel "chain $chain $scan_in [llength $order]"
  foreach flop $order {
    lassign $flop inst tree
    if {$previous_flop ne "" && [lindex $previous_flop 1] ne $tree} {
      set before [lindex $previous_flop 0]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
      tie_high $block $db $latch $tie_high_cell $tie_high_pin
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $channel "lockup [$latch getName]"
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $block $inst]
    set previous_flop $flop
    puts $channel "flop [plain_name $inst]"
  }

  # End the chain on its scan output hook
  set hook [$block findInst [string map {/ \\/} [format $scan_out_hook $chain]]]
  $hook setDoNotTouch 0
  [$hook findITerm A] disconnect
  [$hook findITerm A] connect $previous_net
  $hook setDoNotTouch 1
  puts "scan: chain $chain from $scan_in holds [llength $order] flops"
}
close $channel
puts "scan: $lockups lockup latches, chain order in $chains_file"

# Split pins into groups of at most a fan-out, cutting the longer side of
# their box each time at a whole number of groups, so that each group lies
# close together and all but the last are full
proc split_pins {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
  set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set half [expr {$fanout * (($groups + 1) / 2)}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_pins [lrange $sorted $half end] $fanout]]
}

# Buffer the scan enable as a tree. Each level groups the pins below it by
# place and drives each group from a buffer at its middle.
set scan_en_pad [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set root_net [[$scan_en_pad findITerm p2c] getNet]
$root_net setDoNotTouch 0
set pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set level 0
set buffers 0
while {[llength $pins] > $scan_enable_fanout} {
  set parents {}
  foreach group [split_pins $pins $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_en_tree_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${buffers}_net"]
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend parents [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set pins $parents
  incr level
}

# Drive the top of the tree from a root buffer at its middle, and that from
# a buffer beside the pad. The pad's own output cannot drive the long wires
# to the top branches, which cross the core.
set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
set root_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_root_buffer] "scan_en_tree_root"]
set net [odb::dbNet_create $block "scan_en_tree_root_net"]
foreach pin $pins {
  [lindex $pin 0] connect $net
}
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm X] connect $net
set pad_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_root_buffer] "scan_en_tree_pad"]
set net [odb::dbNet_create $block "scan_en_tree_pad_net"]
[$root_buffer findITerm A] connect $net
[$pad_buffer findITerm X] connect $net
[$pad_buffer findITerm A] connect $root_net
set core [$block getCoreArea]
set pad_box [$scan_en_pad getBBox]
set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax])}]
$pad_buffer setLocation $x $y
$pad_buffer setPlacementStatus PLACED
incr buffers 2
puts "scan: scan enable tree of $buffers buffers in [expr {$level + 2}] levels"
