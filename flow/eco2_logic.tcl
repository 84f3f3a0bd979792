# ECO 2 logic: three reset repairs

# The edits start from named registers and reach the gates around them
# through their pins. Where a register's output feeds logic of several
# units, each load is assigned to a unit by the registers that its output
# reaches. Sign-off proves the result equal to the patched RTL.

set db [ord::get_db]

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# Names in the database escape the hierarchy separators and brackets
proc plain {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco2: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

set eco_cells {}
set eco_count 0
proc new_cell {master name connections} {
  global db eco_cells
  if {[[ord::get_db_block] findNet [escaped $name]] ne "NULL"} {
    error "eco2: $name names a net already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco2: cannot make $name"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend eco_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  if {$net eq "NULL"} {
    error "eco2: cannot make net $name"
  }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Registers, latches, clock gates, memories and pads end a logic cone
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![string match sg13g2_* $master] || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|IOPad)} $master]}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# Loads of a net that count against the fanout limit of the constraints,
# antenna diodes aside
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# A net for new loads under the fanout limit of 8: the net itself where it
# has room, else the output of one of its buffers that has room, else a new
# buffer that also takes over scan inputs and then other loads of the net
# until the net is back at the limit
proc with_room {net loads name} {
  if {[load_count $net] + $loads <= 8} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set out [lindex [output_nets $inst] 0]
      if {[load_count $out] + $loads <= 8} {
        return $out
      }
    }
  }
  set buffered [new_net $name]
  set loads_before {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads_before [list [expr {[[$iterm getMTerm] getName] ne "SCD"}] [plain [[$iterm getInst] getName]] $iterm]
    }
  }
  new_cell sg13g2_buf_1 ${name}_buf [dict create A $net X $buffered]
  foreach load [lsort -integer -index 0 [lsort -index 1 $loads_before]] {
    if {[load_count $net] <= 8} {
      break
    }
    set iterm [lindex $load 2]
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $buffered
    puts "eco2: [lindex $load 1]/[[$iterm getMTerm] getName] moves behind ${name}_buf"
  }
  return $buffered
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Loads of a net behind its buffers and inverters, each with the parity of
# the inverters on the way
proc net_leaves {net {parity 0}} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && ![is_register $inst]} {
      foreach out [output_nets $inst] {
        lappend leaves {*}[net_leaves $out [expr {$parity ^ [is_inverter $inst]}]]
      }
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

# Unit of a register, such as u_core/u_egress0 or u_core/u_mac0/u_tx, with
# the pin where it is not the data input
proc register_unit {iterm} {
  set parts [split [plain [[$iterm getInst] getName]] /]
  set unit [join [lrange $parts 0 1] /]
  if {[string match u_mac* [lindex $parts 1]] && [llength $parts] > 3} {
    set unit [join [lrange $parts 0 2] /]
  }
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin eq "D" ? $unit : "$unit:$pin"}]
}

# Units of the registers that a load reaches through logic
proc fanout_units {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list [register_unit $iterm]]
  }
  set units [dict create]
  set seen [dict create]
  set stack [output_nets $inst]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set key "[[$load getInst] getName] [[$load getMTerm] getName]"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set cell [$load getInst]
      if {[is_register $cell]} {
        dict set units [register_unit $load] 1
      } else {
        lappend stack {*}[output_nets $cell]
      }
    }
  }
  return [dict keys $units]
}

# Registers whose outputs reach a net through logic
proc fanin_registers {net} {
  set registers [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      dict set registers "port [$net getName]" 1
    } elseif {[is_register $driver]} {
      dict set registers [plain [$driver getName]] 1
    } else {
      foreach pin [input_pins $driver] {
        lappend stack [$pin getNet]
      }
    }
  }
  return [dict keys $registers]
}

proc all_in {units prefix} {
  foreach unit $units {
    if {![string match $prefix* $unit]} {
      return 0
    }
  }
  return [expr {[llength $units] > 0}]
}

proc any_in {units prefix} {
  foreach unit $units {
    if {[string match $prefix* $unit]} {
      return 1
    }
  }
  return 0
}

# Move the loads of a net that reach only the given unit onto another net.
# A buffer or inverter whose loads reach that unit and others is copied for
# the unit's side.
proc split_loads {net new_net prefix} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set units [fanout_units $iterm]
    if {[all_in $units $prefix]} {
      move_pin $inst [[$iterm getMTerm] getName] $new_net
    } elseif {[any_in $units $prefix]} {
      if {![is_repeater $inst]} {
        error "eco2: [plain [$inst getName]] feeds $prefix and other units"
      }
      set out [lindex [output_nets $inst] 0]
      set copy_net [new_net "eco2_[plain [$inst getName]]_copy_out"]
      set out_pin [expr {[is_inverter $inst] ? "Y" : "X"}]
      new_cell [[$inst getMaster] getName] "eco2_[plain [$inst getName]]_copy" [dict create A $new_net $out_pin $copy_net]
      split_loads $out $copy_net $prefix
    }
  }
}

# Clock leaf for a new register beside a given one: its own leaf where that
# has room under the fanout limit, else the nearest leaf with room that the
# same clock buffer's parent drives
proc clock_leaf {inst} {
  set leaf [pin_net $inst CLK]
  if {[load_count $leaf] < 8} {
    return $leaf
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent [pin_net $driver A]
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$parent getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
      continue
    }
    set net [lindex [output_nets $buffer] 0]
    if {[load_count $net] >= 8} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco2: no clock leaf with room beside [plain [$inst getName]]"
  }
  return [lindex $best 1]
}

# 1. Egress: discard the rest of a frame that a MAC reset cut
#
# cut_q is set while egress is busy with the MAC in reset and held until
# busy_q clears. Egress sees the MAC as ready only when it is ready and no
# cut is held, and the MAC's transmit FIFO sees tx_valid only without a cut.
foreach port {0 1 2 3} {
  set egress u_core/u_egress$port
  set busy [register "$egress/busy_q\$_DFFE_PN0P_"]
  set ready_q [pin_net [register "u_core/u_mac$port/mac_ready_q\$_DFF_PN0_"] Q]
  set valid_q [pin_net [register "$egress/tx_valid_q\$_DFFE_PN0P_"] Q]
  set ready_leaves [net_leaves $ready_q]
  set valid_leaves [net_leaves $valid_q]

  set cut_q [new_net "$egress/cut_q"]
  set cut_d [new_net eco2_cut_${port}_d]
  set cut [new_cell sg13g2_sdfrbpq_1 "$egress/cut_q\$_DFF_PN0_" [dict create \
    Q $cut_q D $cut_d CLK [clock_leaf $busy] RESET_B [pin_net $busy RESET_B] SCE [pin_net $busy SCE]]]
  set cut_flop($port) $cut

  set up [new_net eco2_mac_up_$port]
  set up_n [new_net eco2_mac_up_${port}_n]
  new_cell sg13g2_nor2b_1 eco2_mac_up_${port}_nor [dict create A $cut_q B_N $ready_q Y $up]
  new_cell sg13g2_nand2b_1 eco2_mac_up_${port}_nand [dict create A_N $cut_q B $ready_q Y $up_n]
  set valid [new_net eco2_tx_valid_$port]
  set valid_n [new_net eco2_tx_valid_${port}_n]
  new_cell sg13g2_nor2b_1 eco2_tx_valid_${port}_nor [dict create A $cut_q B_N $valid_q Y $valid]
  new_cell sg13g2_nand2b_1 eco2_tx_valid_${port}_nand [dict create A_N $cut_q B $valid_q Y $valid_n]

  # Next cut: busy_q's next state and (cut_q or busy_q with the MAC in reset)
  set hit [new_net eco2_cut_${port}_hit]
  set cut_d_n [new_net eco2_cut_${port}_d_n]
  new_cell sg13g2_nor2b_1 eco2_cut_${port}_hit_nor [dict create A $ready_q B_N [pin_net $busy Q] Y $hit]
  new_cell sg13g2_o21ai_1 eco2_cut_${port}_next [dict create A1 $cut_q A2 $hit B1 [pin_net $busy D] Y $cut_d_n]
  new_cell sg13g2_inv_1 eco2_cut_${port}_inv [dict create A $cut_d_n Y $cut_d]

  # Give egress the MAC's ready with the cut
  set moved 0
  foreach leaf $ready_leaves {
    lassign $leaf iterm parity
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      continue
    }
    set units [fanout_units $iterm]
    if {[all_in $units $egress]} {
      move_pin $inst [[$iterm getMTerm] getName] [expr {$parity ? $up_n : $up}]
      incr moved
    } elseif {[any_in $units $egress]} {
      error "eco2: [plain [$inst getName]] takes mac_ready for $egress and other units"
    }
  }
  puts "eco2: egress $port takes mac_ready with the cut at $moved gates"

  # Give the MAC's transmit FIFO tx_valid without the cut
  set moved 0
  foreach leaf $valid_leaves {
    lassign $leaf iterm parity
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      continue
    }
    set units [fanout_units $iterm]
    set mac u_core/u_mac$port/
    set new [expr {$parity ? $valid_n : $valid}]
    if {[all_in $units $mac]} {
      move_pin $inst [[$iterm getMTerm] getName] $new
      incr moved
    } elseif {[any_in $units $mac]} {
      # Copy a gate that serves the FIFO and egress, for the FIFO's side
      set out [lindex [output_nets $inst] 0]
      set copy_net [new_net "eco2_[plain [$inst getName]]_copy_out"]
      set connections [dict create]
      foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isOutputSignal]} {
          dict set connections $name $copy_net
        } elseif {$pin eq $iterm} {
          dict set connections $name $new
        } else {
          dict set connections $name [$pin getNet]
        }
      }
      new_cell [[$inst getMaster] getName] "eco2_[plain [$inst getName]]_copy" $connections
      split_loads $out $copy_net $mac
      puts "eco2: [plain [$inst getName]] copied for the transmit FIFO of MAC $port"
      incr moved
    }
  }
  puts "eco2: MAC $port takes tx_valid without the cut at $moved gates"
}

# 2. Transmitter: take a core reset only where a byte ends
#
# The transmitter's abandon term is the one gate that joins the core reset
# with nothing but the state register. Its reset input gets the reset held
# off in the preamble and inside a byte of the data.
set core_resets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core/u_mac*/u_sync_core_rst/stage2_q* [plain [$inst getName]]]} {
    lappend core_resets [pin_net $inst Q]
  }
}
if {[llength $core_resets] == 0} {
  error "eco2: no core reset synchronizer in the MACs"
}
foreach port {0 1 2 3} {
  set tx u_core/u_mac$port/u_tx
  set state0 [with_room [pin_net [register "$tx/state_q\[0\]\$_DFFE_PN0P_"] Q] 2 eco2_tx${port}_state0]
  set state1 [with_room [pin_net [register "$tx/state_q\[1\]\$_DFFE_PN0P_"] Q] 2 eco2_tx${port}_state1]
  set left0 [with_room [pin_net [register "$tx/left_q\[0\]\$_DFFE_PN0P_"] Q] 1 eco2_tx${port}_left0]
  set left1 [with_room [pin_net [register "$tx/left_q\[1\]\$_DFFE_PN0P_"] Q] 1 eco2_tx${port}_left1]
  set state_registers [lsort [list "$tx/state_q\[0\]\$_DFFE_PN0P_" "$tx/state_q\[1\]\$_DFFE_PN0P_"]]

  set abandon {}
  foreach core_reset $core_resets {
    foreach leaf [net_leaves $core_reset] {
      lassign $leaf iterm parity
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        continue
      }
      set others {}
      foreach pin [input_pins $inst] {
        if {$pin ne $iterm} {
          lappend others {*}[fanin_registers [$pin getNet]]
        }
      }
      if {[lsort -unique $others] eq $state_registers} {
        lappend abandon [list $core_reset $iterm $parity]
      }
    }
  }
  if {[llength $abandon] != 1} {
    error "eco2: [llength $abandon] gates join the core reset with the state of $tx, expected one"
  }
  lassign [lindex $abandon 0] core_reset iterm parity

  # Hold the reset off in the preamble (state 1), and in the data (state 2)
  # unless left_q[1:0] is 0, where the next dibit begins a byte
  set state1_n [new_net eco2_tx${port}_state1_n]
  set byte_end [new_net eco2_tx${port}_byte_end]
  set sending [new_net eco2_tx${port}_sending]
  set hold [new_net eco2_tx${port}_hold]
  set clear [new_net eco2_tx${port}_clear]
  set clear_n [new_net eco2_tx${port}_clear_n]
  new_cell sg13g2_inv_1 eco2_tx${port}_state1_inv [dict create A $state1 Y $state1_n]
  new_cell sg13g2_nor4_1 eco2_tx${port}_byte_end_nor [dict create A $state0 B $state1_n C $left0 D $left1 Y $byte_end]
  new_cell sg13g2_xor2_1 eco2_tx${port}_sending_xor [dict create A $state0 B $state1 X $sending]
  new_cell sg13g2_nor2b_1 eco2_tx${port}_hold_nor [dict create A $byte_end B_N $sending Y $hold]
  new_cell sg13g2_nor2b_1 eco2_tx${port}_clear_nor [dict create A $hold B_N $core_reset Y $clear]
  new_cell sg13g2_nand2b_1 eco2_tx${port}_clear_nand [dict create A_N $hold B $core_reset Y $clear_n]
  set gate [$iterm getInst]
  move_pin $gate [[$iterm getMTerm] getName] [expr {$parity ? $clear_n : $clear}]
  puts "eco2: [plain [$gate getName]] ([[$gate getMaster] getName]) takes the core reset of $tx at byte ends"
}

# 3. Time-stamp unit: the CORE_CLK ends of the pin crossings on the chip reset
#
# Each register takes the net of the register bank's reset tree whose driver
# lies nearest among those with room under the fanout limit.
set bank_root [pin_net [[ord::get_db_block] findInst [escaped u_core/u_bank_rst_sync/u_bypass]] X]
set bank_nets [list $bank_root]
for {set index 0} {$index < [llength $bank_nets]} {incr index} {
  foreach iterm [[lindex $bank_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend bank_nets {*}[output_nets $inst]
    }
  }
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco2: [$net getName] has no driver"
}
set reset_nets {}
foreach name {out_toggle_q$_DFFE_PN0P_ sync_in_prev_q$_DFF_PN0_ u_sync_in/stage1_q$_DFF_PN0_ u_sync_in/stage2_q$_DFF_PN0_} {
  set flop [register u_core/u_tsu/$name]
  lassign [$flop getLocation] x y
  set best ""
  foreach net $bank_nets {
    if {[load_count $net] >= 8} {
      continue
    }
    lassign [driver_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set net [lindex $best 1]
  puts "eco2: u_core/u_tsu/$name reset from [plain [[pin_net $flop RESET_B] getName]] to [plain [$net getName]]"
  move_pin $flop RESET_B $net
  lappend reset_nets $net
}
# Take out the gates of either polarity that no load took
set kept {}
foreach inst $eco_cells {
  set used [is_register $inst]
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set used 1
      }
    }
  }
  if {$used} {
    lappend kept $inst
  } else {
    set nets [output_nets $inst]
    puts "eco2: [plain [$inst getName]] has no load and is taken out"
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}
set eco_cells $kept
puts "eco2: [llength $eco_cells] cells added for the logic"
