# Beguinet-IEC hand-off views

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set view $::env(VIEW)
if {$view ni {netlist spef sdc lef lib}} {
  error "views.tcl: unknown view '$view' (netlist, spef, sdc, lef or lib)"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : $sdc_mode}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set rc [expr {[info exists ::env(RC)] ? $::env(RC) : "max"}]
set_thread_count $threads
file mkdir $view_dir

# Read the final database
read_db $flow_dir/final.odb
puts "views: read $flow_dir/final.odb for the $view view"

# Write the netlist, without and with the supplies
if {$view eq "netlist"} {
  write_verilog $view_dir/$top.v
  write_verilog -include_pwr_gnd $view_dir/${top}_pg.v
  puts "views: wrote $view_dir/$top.v and $view_dir/${top}_pg.v"
}

# Extract one RC corner. The platform's rules are nominal only, so the
# corners take the kit's own max and min rule sets.
if {$view eq "spef"} {
  set rules [file dirname $pdk_ref]/libs.tech/librelane/openrcx/ihp-sg13g2.$rc.magic.rules
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file $rules
  write_spef $view_dir/${top}_$rc.spef
  puts "views: wrote $view_dir/${top}_$rc.spef from [file tail $rules]"
}

# Write the constraints of one mode as the timer reads them
if {$view eq "sdc"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  write_sdc $view_dir/${top}_$mode.sdc
  puts "views: wrote $view_dir/${top}_$mode.sdc"
}

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef $view_dir/$top.lef
  puts "views: wrote $view_dir/$top.lef"
}

# Write the timing model of one corner, alone in its session, because with
# both corners loaded the fast model takes the slow corner's delays. The
# driving cells are left out of the constraints, since the model would
# otherwise count the input driver into every arc.
if {$view eq "lib"} {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  set model_sdc $view_dir/model_$mode.sdc
  set original [open $sdc_file]
  set copy [open $model_sdc w]
  foreach line [split [read $original] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $original
  close $copy
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set spef $view_dir/${top}_[dict get {slow max fast min} $corner].spef
  read_spef $spef
  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
  puts "views: wrote $view_dir/${top}_$corner.lib with [file tail $spef]"
}
