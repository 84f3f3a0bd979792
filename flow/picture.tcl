# Layout picture

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/beguinet_placed.png"}]

# Read the views and the DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_lef $monitor_lef
read_lef $bondpad_lef
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/placed.def"}]

# Draw cells and macros over the supply grid, which would hide them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "picture: written to $image"
