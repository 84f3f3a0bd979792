# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set scan_en_pad [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]

# Swap each flop for its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    continue
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master_name]] $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, enable on [$scan_en_net getName]"

# Move the test enable of inferred clock gates from the tie cell to scan_en.
# Tied low, it would leave the flops behind such a gate unclocked in shift.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $scan_en_net} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_low_cell} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    error "scan swap: test enable of [$inst getName] is driven by neither a tie cell nor scan_en"
  }
  $enable disconnect
  $enable connect $scan_en_net
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr moved
}
puts "scan swap: $moved clock gates now take their test enable from [$scan_en_net getName]"
