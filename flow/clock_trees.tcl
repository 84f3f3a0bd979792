# Clock tree lookups

# Return the input pad instance on a port
proc port_pad {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm p2c] ne "NULL"} {
      return $inst
    }
  }
  error "no input pad on $port"
}

# Sort the register clock pins by the tree that clocks them. A pin belongs
# to the tree of the test clock mux that its latest clock path passes, and
# otherwise to the core clock tree.
proc tree_sinks {muxes} {
  set outputs {}
  foreach mux $muxes {
    dict set outputs [get_pins $mux/u_cell/X] $mux
  }
  set sinks [dict create core {}]
  foreach mux $muxes {
    dict set sinks $mux {}
  }
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set tree core
    if {$path ne "NULL"} {
      foreach step [$path pins] {
        if {[dict exists $outputs $step]} {
          set tree [dict get $outputs $step]
          break
        }
      }
    }
    dict lappend sinks $tree $pin
  }
  return $sinks
}

# Return the least, mean and largest late arrival of the rising clock edge
# at the pins, in ns after the origin, and the count of pins that no clock
# reaches
proc arrival_spread {pins {origin 0.0}} {
  set least 1e9
  set most -1e9
  set sum 0.0
  set clocked 0
  foreach pin $pins {
    set arrival [expr {[sta::Pin_arrival $pin rise max] * 1e9}]
    if {abs($arrival) > 1e6} {
      continue
    }
    set arrival [expr {$arrival - $origin}]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr clocked
  }
  return [list $least [expr {$sum / max(1, $clocked)}] $most [expr {[llength $pins] - $clocked}]]
}
