# Layout tool hooks

# Return the options of the clock tree builder beyond OpenROAD's own: no
# skew on purpose, and the slew to aim at on the register clock pins
proc clock_tree_options {leaf_slew} {
  return [list -max_skew 0 -max_slew $leaf_slew]
}

# Open a trial of edits that can be taken back with their wiring
proc trial_begin {} {
  begin_trial
}

# Close the newest trial, keeping its edits or taking them back
proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
