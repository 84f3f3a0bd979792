# Beguinet-IEC timing ECO on the routed chip

source flow/settings.tcl
source tools/layout_hooks.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# Read the routed chip and its extracted wires at both corners
define_corners slow fast
read_db $flow_dir/routed.odb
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
read_spef -corner slow $flow_dir/routed.spef
read_spef -corner fast $flow_dir/routed.spef

# Load one mode's constraints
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
  puts "eco: $mode mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

set block [ord::get_db_block]

# Record the pins of every signal net, to find the nets that the repair changes
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins $block]

# Read each output's capacitance limit from the slow Liberty, since the
# timer gives no access to it
proc capacitance_limits {libs} {
  set limits [dict create]
  foreach lib $libs {
    set file [open $lib]
    set default 0.0
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
      regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        dict set limits $cell "" $default
      } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell $pin $value
      }
    }
    close $file
  }
  return $limits
}

# Size up drivers whose load comes within the margin of their limit once
# scaled to sign-off's maximum RC corner, which takes the nominal
# capacitance of this extraction times 1.12. A 1.26 mm net on a buf_1 output
# read 280 fF here and 318 fF in sign-off, against its 300 fF (layout run
# final-10). Sizing keeps the nets as they are. repair_design would count
# the macro-edge diodes as fanout, which sign-off does not, and buffer the
# nets into the SRAMs for them.
proc size_up_loaded_drivers {limits scale margin} {
  set corner [sta::find_corner slow]
  set resized 0
  foreach net [get_nets *] {
    set load [expr {[$net capacitance $corner max] * 1e12 * $scale}]
    if {$load < 0.2} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {![dict exists $limits $master]} {
        continue
      }
      set limit [expr {[dict exists $limits $master $port] ? [dict get $limits $master $port] : [dict get $limits $master ""]}]
      if {$load <= $limit * (1.0 - $margin)} {
        continue
      }
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        continue
      }
      foreach larger {2 4 8 16} {
        set candidate ${family}_$larger
        if {$larger <= $size || ![dict exists $limits $candidate]} {
          continue
        }
        set candidate_limit [expr {[dict exists $limits $candidate $port] ? [dict get $limits $candidate $port] : [dict get $limits $candidate ""]}]
        if {$load <= $candidate_limit * (1.0 - $margin)} {
          replace_cell [get_full_name $cell] [get_lib_cells */$candidate]
          puts [format "eco: %s %s to %s for %.0f fF against %.0f fF" [get_full_name $cell] $master $candidate \
            [expr {$load * 1000}] [expr {$limit * 1000}]]
          incr resized
          break
        }
      }
    }
  }
  puts "eco: $resized drivers sized up for their load"
}

# Repair setup and hold in the field mode, then setup in capture mode
remove_fillers
global_route -start_incremental
report_mode func
size_up_loaded_drivers [capacitance_limits $slow_libs] 1.12 0.05
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_mode capture
repair_timing -setup -setup_margin $setup_margin

# Repair the field mode again, since the capture repair resizes cells on
# field paths too
report_mode func
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair hold in the test modes with scan_en free, so that shift and
# capture paths are both timed
load_mode capture
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Repair capture setup once more with scan_en held low, because that hold
# repair pads the input paths, which capture mode times at speed
load_mode capture
repair_timing -setup -setup_margin $setup_margin

# Take back hold buffers from paths that still miss capture setup. The
# earlier stages pad the SPI input for hold against the larger clock
# latencies of estimated wires, and the surplus breaks the at-speed input
# delay of capture mode (layout run power-1: 14 hold buffers before
# u_spi/shift_q[0], setup -1.09 ns, hold +0.83 ns). A buffer goes only while
# the endpoint keeps the hold margin at the fast corner, which for these
# input paths is the same in both modes. Buffers go until the path meets
# setup by the trim margin, to leave room for the difference between this
# extraction and sign-off's.
proc trim_hold_padding {margin target} {
  # Name the endpoints first, since a removal deletes pins of the paths found
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 50 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set trimmed 0
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $name]
    }
    set buffers {}
    foreach path [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set cell_name [get_full_name $cell]
        if {[string match hold* $cell_name] && $cell_name ni $buffers} {
          lappend buffers $cell_name
        }
      }
    }
    foreach buffer [lreverse $buffers] {
      if {[get_property $endpoint slack_max] >= $target} {
        break
      }
      # Never call remove_buffers without a cell, which would strip every buffer
      set cell [get_cells -quiet $buffer]
      if {$cell eq ""} {
        continue
      }
      trial_begin
      remove_buffers $cell
      set kept [expr {[get_property $endpoint slack_min] >= $margin}]
      trial_end $kept
      incr trimmed $kept
    }
    puts [format "eco: %s setup %.3f ns, hold %.3f ns after the trim" $name \
      [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
  }
  puts "eco: $trimmed hold buffers taken back"
}
trim_hold_padding $hold_margin $capture_trim_margin
report_mode func
report_mode capture
detailed_placement
check_placement

# Drop the wires of every net whose pins changed or moved, so that the router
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
puts "eco: $rerouted nets changed"
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt

# Route the changed nets, repair antennas on them, and fill the rows again
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_antennas -report_file $flow_dir/eco_antenna.rpt

# Save before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
puts "eco: written to $flow_dir/final.odb"

# Extract the final wires for the timing reports of each mode and corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
puts "eco: parasitics written to $flow_dir/final.spef"
