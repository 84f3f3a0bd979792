# Placed design checks

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

read_db $flow_dir/placed.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS: $rule"
  } else {
    puts "FAIL: $rule: $detail"
    incr failures
  }
}

# Read the constraints, keeping the messages
set ::env(SIGNOFF_MODE) $sdc_mode
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]

# Plant faults when asked, to show that every check can fail
if {[info exists ::env(PLANT_FAULTS)]} {
  source flow/plant_faults.tcl
}

# Check that every constraint matches an object
set unmatched [regexp -all -inline -line {^.*STA-0(?:36[0-9]|47[0-9]).*$} $sdc_messages]
verdict [expr {[llength $unmatched] == 0}] "every constraint matches" [join [lrange $unmatched 0 4] "; "]

# Check that every endpoint is constrained
tee -quiet -variable setup_report {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_report -> unconstrained
verdict [expr {$unconstrained == 0}] "every endpoint constrained" "$unconstrained unconstrained endpoints"

# Check that macros are fixed inside the core, on the grid, unrotated and apart
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] isBlock]}] 1]
set macros [lmap entry $macros {lindex $entry 0}]
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend bad_macros "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad_macros "$name is turned [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  set grid [expr {round($manufacturing_grid * $dbu)}]
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend bad_macros "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict [expr {[llength $bad_macros] == 0}] "[llength $macros] macros placed legally" [join [lrange $bad_macros 0 4] "; "]

# Check that every supply pin has its net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open_pins] == 0}] "every supply pin connected" \
  "[llength $open_pins] open, such as [join [lrange $open_pins 0 4] {, }]"

if {$failures > 0} {
  puts "check placed: $failures rules failed"
  exit 1
}
puts "check placed: every rule passed"
