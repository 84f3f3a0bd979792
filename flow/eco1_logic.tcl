# ECO 1 logic: RX_BAD interrupt and revision 0x02

# The edits name the registers of the release's netlist and reach the gates
# around them through their pins. Each gate that is taken over is checked
# for its cell before it is used, and sign-off proves the result equal to
# the patched RTL.

set db [ord::get_db]

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco1: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Return the net on the partner pin of the one load of a net that is a cell
# of the given master on the given pin, such as the select beside a data
# input of an and-or gate
proc partner_net {net master pin partner} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $master && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [$net getName] has [llength $found] loads on $master/$pin, expected one"
  }
  return [pin_net [lindex $found 0] $partner]
}

set eco_cells {}
proc new_cell {master name connections} {
  global db eco_cells
  set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco1: cannot make $name"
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
    error "eco1: cannot make net $name"
  }
  return $net
}

# Move one pin of a cell onto another net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Registers of the release around the change
set status4 [register {u_core/u_regs/irq_status_q[4]$_DFF_PN0_}]
set enable4 [register {u_core/u_regs/irq_enable_q[4]$_DFFE_PN0P_}]
set irq [register {u_core/u_regs/irq_q$_DFF_PN0_}]
set wdata5 [pin_net [register {u_core/u_spi/req_wdata_q[5]$_DFFE_PN0P_}] Q]
set status4_q [pin_net $status4 Q]
set enable4_q [pin_net $enable4 Q]

# Find the clear of IRQ_STATUS and the two read selects at the gates of bit 4
set clear_n [partner_net $status4_q sg13g2_o21ai_1 B1 A2]
set select_status [partner_net $status4_q sg13g2_a22oi_1 A2 A1]
set select_enable [partner_net $enable4_q sg13g2_a22oi_1 A2 A1]
puts "eco1: IRQ_STATUS clear on [$clear_n getName], read selects [$select_status getName] and [$select_enable getName]"

# New interrupt registers, on the clocks, resets and scan enables of bit 4
set status5_q [new_net {u_core/u_regs/irq_status_q[5]}]
set enable5_q [new_net {u_core/u_regs/irq_enable_q[5]}]
set status5_d [new_net eco1_irq_status_5_d]
set status5 [new_cell sg13g2_sdfrbpq_1 {u_core/u_regs/irq_status_q[5]$_DFF_PN0_} [dict create \
  Q $status5_q D $status5_d CLK [pin_net $status4 CLK] RESET_B [pin_net $status4 RESET_B] \
  SCE [pin_net $status4 SCE]]]
set enable5 [new_cell sg13g2_sdfrbpq_1 {u_core/u_regs/irq_enable_q[5]$_DFFE_PN0P_} [dict create \
  Q $enable5_q D $wdata5 CLK [pin_net $enable4 CLK] RESET_B [pin_net $enable4 RESET_B] \
  SCE [pin_net $enable4 SCE]]]

# Set bit 5 on any port's RX_BAD event, and clear it on a write of 1
set wdata5_n [new_net eco1_wdata_5_n]
set keep_n [new_net eco1_irq_status_5_keep_n]
set bad_n [new_net eco1_rx_bad_n]
new_cell sg13g2_inv_1 eco1_wdata_5_inv [dict create A $wdata5 Y $wdata5_n]
new_cell sg13g2_o21ai_1 eco1_irq_status_5_keep [dict create A1 $wdata5_n A2 $clear_n B1 $status5_q Y $keep_n]
set events {}
foreach port {0 1 2 3} pin {A B C D} {
  dict set events $pin [pin_net [register "u_core/u_ingress$port/ev_rx_bad\$_DFF_PN0_"] Q]
}
new_cell sg13g2_nor4_1 eco1_rx_bad_any [dict merge $events [dict create Y $bad_n]]
new_cell sg13g2_nand2_1 eco1_irq_status_5_next [dict create A $keep_n B $bad_n Y $status5_d]

# Add bit 5 into irq_n
set irq_d [new_net eco1_irq_d]
set irq_d_old [pin_net $irq D]
new_cell sg13g2_a21o_1 eco1_irq_bit5 [dict create A1 $status5_q A2 $enable5_q B1 $irq_d_old X $irq_d]
move_pin $irq D $irq_d

# Read bit 5 of IRQ_STATUS and IRQ_ENABLE
set read5 [register {u_core/u_regs/register_rdata_q[5]$_DFFE_PP_}]
set read5_old [pin_net $read5 D]
set read5_irq_n [new_net eco1_read_5_irq_n]
set read5_d [new_net eco1_read_5_d]
new_cell sg13g2_a22oi_1 eco1_read_5_irq [dict create A1 $select_status A2 $status5_q \
  B1 $select_enable B2 $enable5_q Y $read5_irq_n]
new_cell sg13g2_nand2b_1 eco1_read_5 [dict create A_N $read5_old B $read5_irq_n Y $read5_d]
move_pin $read5 D $read5_d

# Decode a read of ID from the address register
set address_zero {}
foreach group {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14}} index {0 1 2 3} {
  set net [new_net eco1_address_zero_$index]
  set connections [dict create Y $net]
  foreach bit $group pin [lrange {A B C D} 0 [llength $group]-1] {
    dict set connections $pin [pin_net [register "u_core/u_regs/read_addr_q\[$bit\]\$_DFFE_PP_"] Q]
  }
  new_cell [expr {[llength $group] == 4 ? "sg13g2_nor4_1" : "sg13g2_nor3_1"}] eco1_id_select_$index $connections
  lappend address_zero $net
}
set select_id_n [new_net eco1_id_select_n]
new_cell sg13g2_nand4_1 eco1_id_select [dict create A [lindex $address_zero 0] B [lindex $address_zero 1] \
  C [lindex $address_zero 2] D [lindex $address_zero 3] Y $select_id_n]

# Change the revision from 0x01 to 0x02: clear bit 0 and set bit 1 of ID
set read0 [register {u_core/u_regs/register_rdata_q[0]$_DFFE_PP_}]
set read1 [register {u_core/u_regs/register_rdata_q[1]$_DFFE_PP_}]
set read0_d [new_net eco1_read_0_d]
set read1_d [new_net eco1_read_1_d]
new_cell sg13g2_and2_1 eco1_revision_0 [dict create A [pin_net $read0 D] B $select_id_n X $read0_d]
new_cell sg13g2_nand2b_1 eco1_revision_1 [dict create A_N [pin_net $read1 D] B $select_id_n Y $read1_d]
move_pin $read0 D $read0_d
move_pin $read1 D $read1_d

puts "eco1: [llength $eco_cells] cells added for the logic"
