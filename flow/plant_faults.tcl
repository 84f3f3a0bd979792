# Planted faults for the placed design checks

set block [ord::get_db_block]

# Add a constraint on a port that does not exist
set fault_sdc [file join $flow_dir plant_faults.sdc]
set channel [open $fault_sdc w]
puts $channel {set_false_path -from [get_ports no_such_port]}
close $channel
tee -quiet -append -variable sdc_messages [list read_sdc $fault_sdc]

# Take the clock off the first register
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_flops]} {
    [$inst findITerm CLK] disconnect
    puts "plant: [$inst getName] has no clock"
    break
  }
}

# Push the first SRAM half out of the core, turned by 90 degrees
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation 1000 1000
    $inst setPlacementStatus FIRM
    puts "plant: [$inst getName] moved out of the core"
    break
  }
}

# Cut the ground pin of the first inverter
foreach inst [$block getInsts] {
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    puts "plant: [$inst getName] lost its ground"
    break
  }
}
