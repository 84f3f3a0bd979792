# Beguinet-IEC ECO 3 on the final database of release 1.6

source flow/settings.tcl
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/eco2/flow"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco3/flow"}]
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
  puts "eco3: $mode mode"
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
puts "eco3: [llength $held] start cells held in place"

# Change the logic, and keep the release's scan chains
source flow/eco3_logic.tcl
file copy -force $release_dir/chains.txt $eco_dir/chains.txt

# Put each new gate at the mean place of the cells that its output drives,
# so that the logic sits in front of its loads. A gate whose loads are not
# placed yet waits.
set unplaced $eco_cells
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
    error "eco3: no placed load for [llength $waiting] new cells"
  }
  set unplaced $waiting
}
detailed_placement
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco3: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repair setup and hold of the changed paths alone. Every start cell and
# net is left as it is, but for the nets that the change made or moved, because
# a repair of the whole chip on these parasitics pads thousands of ends under
# the hold margin that sign-off passes.
report_mode func
report_checks -path_delay min_max -group_path_count 3 -format end
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set repair_nets [lmap net $changed_nets {$net getName}]
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend repair_nets [$net getName]
    }
  }
}
set repair_nets [lsort -unique $repair_nets]
foreach name $repair_nets {
  unset_dont_touch [get_nets [string map {\\ {}} $name]]
}
foreach inst $eco_cells {
  unset_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}
puts "eco3: [llength $repair_nets] nets open to the repair"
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
    puts "eco3: moved [$inst getName] from $location to [$inst getLocation]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco3: resized [$inst getName] from $master to [[$inst getMaster] getName]"
    incr resized
  }
}
foreach cell [lsort $added] {
  puts "eco3: added $cell"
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
  puts "eco3: hold buffer [$inst getName] drives [join $loads {, }]"
}
puts "eco3: [llength $added] cells added, $moved start cells moved, $resized resized"
if {$moved > 0} {
  error "eco3: $moved start cells moved"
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
puts "eco3: $rerouted nets changed"
global_route -end_incremental -congestion_report_file $eco_dir/eco3_congestion.rpt

# Route the changed nets, repair antennas on them, and fill the rows again
detailed_route -output_drc $eco_dir/eco3_drc.rpt -verbose 1
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
detailed_route -output_drc $eco_dir/eco3_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $eco_dir/eco3_antenna.rpt

# Take out the supply nets' TopVia2 arrays that the power grid stage of
# release 1.4 put inside the core supply pads and their bond pads, over the
# cells' own cuts (flow/pad_vias.tcl)
source flow/pad_vias.tcl
set pad_vias [remove_pad_topvia2 $block $bondpad_cell eco3]
puts "eco3: $pad_vias TopVia2 arrays removed from pads and bond pads"

# Save before extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
puts "eco3: written to $eco_dir/final.odb"

# Extract the final wires and report every mode at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
puts "eco3: parasitics written to $eco_dir/final.spef"
report_mode func
report_mode capture
report_mode shift
