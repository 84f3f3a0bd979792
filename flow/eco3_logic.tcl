# ECO 3 logic: the byte 19 time at every dibit of byte 19

# Each bit of a receiver's time register loads through gates whose selects
# come from the header end term, on one root net, through buffers and
# inverters. Synthesis built that term differently in each receiver, so the
# edit does not take it apart. It builds the new term from the receiver's
# registers and drives the root net with it, in the sense that the old term
# had there. The old term's last gate stays in place with its output open,
# because no start cell may be removed. Sign-off proves the result equal to
# the patched RTL.

set db [ord::get_db]

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco3: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco3: [plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco3: [plain [$net getName]] has no driver"
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  set name [master $inst]
  return [expr {![string match sg13g2_* $name] || [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|IOPad)} $name]}]
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Registers behind a net, as names without the cell suffix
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
    set inst [driver $net]
    if {[is_register $inst]} {
      dict set registers [lindex [split [plain [$inst getName]] \$] 0] 1
    } else {
      foreach pin [signal_inputs $inst] {
        lappend stack [$pin getNet]
      }
    }
  }
  return [lsort [dict keys $registers]]
}

set eco_cells {}
set eco_count 0
proc new_cell {master name connections} {
  global db eco_cells
  if {[[ord::get_db_block] findNet [escaped $name]] ne "NULL"} {
    error "eco3: $name names a net already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco3: cannot make $name"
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
    error "eco3: cannot make net $name"
  }
  return $net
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

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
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
    puts "eco3: [lindex $load 1]/[[$iterm getMTerm] getName] moves behind ${name}_buf"
  }
  return $buffered
}

# Nearest net in front of a pin whose registers are a given set and whose
# driver is no buffer or inverter
proc term_root {net term} {
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver $net]
    if {[is_register $inst]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} [master $inst]] && [fanin_registers $net] eq $term} {
      return $net
    }
    foreach pin [signal_inputs $inst] {
      lappend queue [$pin getNet]
    }
  }
  return ""
}

# Logic functions of the cells that the term is built from
set cell_functions {
  inv {!$A} buf {$A}
  and2 {$A && $B} and3 {$A && $B && $C} and4 {$A && $B && $C && $D}
  or2 {$A || $B} or3 {$A || $B || $C} or4 {$A || $B || $C || $D}
  nand2 {!($A && $B)} nand3 {!($A && $B && $C)} nand4 {!($A && $B && $C && $D)}
  nor2 {!($A || $B)} nor3 {!($A || $B || $C)} nor4 {!($A || $B || $C || $D)}
  nand2b {!(!$A_N && $B)} nor2b {!($A || !$B_N)} nand3b {!(!$A_N && $B && $C)} nor3b {!($A || $B || !$C_N)}
  nand4b {!(!$A_N && $B && $C && $D)} nor4b {!($A || $B || $C || !$D_N)}
  a21oi {!(($A1 && $A2) || $B1)} o21ai {!(($A1 || $A2) && $B1)}
  a21o {($A1 && $A2) || $B1} o21a {($A1 || $A2) && $B1}
  a22oi {!(($A1 && $A2) || ($B1 && $B2))} xor2 {$A ^ $B} xnor2 {!($A ^ $B)}
}

# A register that resets to 1 on a flip-flop that resets to 0 holds the
# complement of its RTL value
proc register_inverted {inst} {
  return [expr {[regexp {\$_DFFE?_PN1P?_$} [plain [$inst getName]]] && [string match sg13g2_sdfrbpq_* [master $inst]]}]
}

# Value of a net for given RTL values of its registers
proc net_value {net values} {
  global cell_functions
  set inst [driver $net]
  if {[is_register $inst]} {
    set name [lindex [split [plain [$inst getName]] \$] 0]
    if {![dict exists $values $name]} {
      error "eco3: no value for $name"
    }
    return [expr {[dict get $values $name] ^ [register_inverted $inst]}]
  }
  if {![regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} [master $inst] -> kind] || ![dict exists $cell_functions $kind]} {
    error "eco3: no function for [master $inst]"
  }
  foreach pin [signal_inputs $inst] {
    set [[$pin getMTerm] getName] [net_value [$pin getNet] $values]
  }
  return [expr "([dict get $cell_functions $kind]) ? 1 : 0"]
}

proc q {name} {
  return [pin_net [register $name] Q]
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set eco_cells {}
set changed_nets {}
foreach port {0 1 2 3} {
  set rx u_core/u_mac$port/u_rx

  # Find the root net of the header end term: the net nearest to time_q
  # whose registers are exactly those of the term, and whose driver is no
  # buffer or inverter
  set term [list $rx/crs_dv_q $rx/state_q\[0\] $rx/state_q\[1\]]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend term $rx/index_q\[$bit\]
  }
  for {set bit 0} {$bit < 11} {incr bit} {
    lappend term $rx/count_q\[$bit\]
  }
  set term [lsort $term]
  set roots {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set root [term_root [pin_net [register "$rx/time_q\[$bit\]\$_DFFE_PP_"] D] $term]
    if {$root eq ""} {
      error "eco3: no root of the header end term in front of $rx/time_q\[$bit\]"
    }
    lappend roots $root
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "eco3: the header end term of $rx/time_q comes from [llength $roots] nets, expected one"
  }
  set root [lindex $roots 0]
  set old_gate [driver $root]

  # Evaluate the old term where it holds and where one condition fails, to
  # take its sense on the root net and check that it is the term
  set holds [dict create $rx/crs_dv_q 1 $rx/state_q\[0\] 0 $rx/state_q\[1\] 1]
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set holds $rx/index_q\[$bit\] 1
  }
  for {set bit 0} {$bit < 11} {incr bit} {
    dict set holds $rx/count_q\[$bit\] [expr {(19 >> $bit) & 1}]
  }
  set high [net_value $root $holds]
  foreach {name value} [list $rx/crs_dv_q 0 $rx/state_q\[0\] 1 $rx/state_q\[1\] 0 $rx/index_q\[0\] 0 \
      $rx/index_q\[1\] 0 $rx/index_q\[3\] 0 $rx/count_q\[4\] 0 $rx/count_q\[2\] 1 $rx/count_q\[10\] 1] {
    if {[net_value $root [dict replace $holds $name $value]] == $high} {
      error "eco3: [plain [$root getName]] does not follow $name"
    }
  }
  puts "eco3: the header end term of $rx comes from [plain [$root getName]], driven by\
    [plain [$old_gate getName]] ([master $old_gate]), high to load: $high"

  # Take the registers of the term, with room for one more load
  set count {}
  for {set bit 0} {$bit < 11} {incr bit} {
    lappend count [with_room [q "$rx/count_q\[$bit\]\$_DFFE_PN0P_"] 1 eco3_rx${port}_count$bit]
  }
  set index2 [with_room [q "$rx/index_q\[2\]\$_DFFE_PN0P_"] 1 eco3_rx${port}_index2]
  set index3 [with_room [q "$rx/index_q\[3\]\$_DFFE_PN0P_"] 1 eco3_rx${port}_index3]
  set state0 [with_room [q "$rx/state_q\[0\]\$_DFFE_PN0P_"] 1 eco3_rx${port}_state0]
  set state1 [with_room [q "$rx/state_q\[1\]\$_DFFE_PN0P_"] 1 eco3_rx${port}_state1]
  set crs_dv [with_room [q "$rx/crs_dv_q\$_DFF_PN1_"] 1 eco3_rx${port}_crs_dv]

  # Build the byte 19 term: count_q of 19, index_q[3:2] of 3, RX_FRAME and crs_dv_q
  set zero_low [new_net eco3_rx${port}_zero_low]
  set zero_high [new_net eco3_rx${port}_zero_high]
  set ones_n [new_net eco3_rx${port}_ones_n]
  set upper_n [new_net eco3_rx${port}_upper_n]
  set frame_n [new_net eco3_rx${port}_frame_n]
  new_cell sg13g2_nor4_1 eco3_rx${port}_zero_low_nor [dict create \
    A [lindex $count 2] B [lindex $count 3] C [lindex $count 5] D [lindex $count 6] Y $zero_low]
  new_cell sg13g2_nor4_1 eco3_rx${port}_zero_high_nor [dict create \
    A [lindex $count 7] B [lindex $count 8] C [lindex $count 9] D [lindex $count 10] Y $zero_high]
  new_cell sg13g2_nand4_1 eco3_rx${port}_ones_nand [dict create \
    A [lindex $count 0] B [lindex $count 1] C [lindex $count 4] D $zero_low Y $ones_n]
  new_cell sg13g2_nand3_1 eco3_rx${port}_upper_nand [dict create A $index2 B $index3 C $zero_high Y $upper_n]
  new_cell sg13g2_nand2b_1 eco3_rx${port}_frame_nand [dict create A_N $state0 B $state1 Y $frame_n]
  if {[register_inverted [register "$rx/crs_dv_q\$_DFF_PN1_"]]} {
    set idle $crs_dv
  } else {
    set idle [new_net eco3_rx${port}_idle]
    new_cell sg13g2_inv_1 eco3_rx${port}_idle_inv [dict create A $crs_dv Y $idle]
  }

  # Drive the root net with the term, in the sense that the selects take
  foreach iterm [$old_gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $root} {
      $iterm disconnect
    }
  }
  set inputs [dict create A $ones_n B $upper_n C $frame_n D $idle]
  if {$high} {
    new_cell sg13g2_nor4_2 eco3_rx${port}_header_end [dict merge $inputs [dict create Y $root]]
  } else {
    new_cell sg13g2_or4_2 eco3_rx${port}_header_end [dict merge $inputs [dict create X $root]]
  }
  lappend changed_nets $root
  puts "eco3: [plain [$old_gate getName]] of receiver $port is left with its output open"
}
puts "eco3: [llength $eco_cells] cells added for the logic"
