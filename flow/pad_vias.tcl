# TopVia2 arrays of the supply nets inside the pad ring's cells.
#
# The power grid stage joins every overlap of a supply net's TopMetal1 and
# TopMetal2 with a TopVia2 array. Inside a core supply pad and its bond pad
# both layers are the cell's own, already joined by the cell's own TopVia2
# field, so such an array stands over those cuts: the merged cuts break the
# kit's rules TV2.a (width 0.9 um) and TV2.b (space 1.06 um), and over a
# bond pad also the recommended Pad.gR and Pad.kR. Such an array is taken
# out where it lies wholly inside an overlap of the pad's own TopMetal1 and
# TopMetal2 shapes of the array's net; the supply links keep the vias that
# join each stub to its bridge, where the pad has no TopMetal2 of that net.

# The places where a pad or bond pad joins TopMetal1 and TopMetal2 of a
# supply net itself: for each pin of a PAD master or of the bond pad cell
# on a supply net, each overlap of a TopMetal1 and a TopMetal2 shape of the
# pin, in the chip's frame, as {net instance x0 y0 x1 y1}
proc pad_joins {block bondpad_cell} {
  set joins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] && [$master getName] ne $bondpad_cell} {
      continue
    }
    set xform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set shapes [dict create TopMetal1 {} TopMetal2 {}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {TopMetal1 TopMetal2}} {
            continue
          }
          set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $xform apply $rect
          dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      foreach lower [dict get $shapes TopMetal1] {
        foreach upper [dict get $shapes TopMetal2] {
          set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
          set y0 [expr {max([lindex $lower 1], [lindex $upper 1])}]
          set x1 [expr {min([lindex $lower 2], [lindex $upper 2])}]
          set y1 [expr {min([lindex $lower 3], [lindex $upper 3])}]
          if {$x0 < $x1 && $y0 < $y1} {
            lappend joins [list [$net getName] [$inst getName] $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  return $joins
}

# The supply nets' vias with a TopVia2 cut that lie wholly inside such a
# join of their own net, as {net instance sbox} triples
proc pad_topvia2 {block bondpad_cell} {
  set joins [pad_joins $block $bondpad_cell]
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set cut 0
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "TopVia2"} {
            set cut 1
          }
        }
        if {!$cut} {
          continue
        }
        foreach join $joins {
          lassign $join net_name name x0 y0 x1 y1
          if {$net_name eq [$net getName] && [$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 \
              && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
            lappend found [list $net_name $name $sbox]
            break
          }
        }
      }
    }
  }
  return $found
}

# Remove them, print each, and return how many went
proc remove_pad_topvia2 {block bondpad_cell prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set found [pad_topvia2 $block $bondpad_cell]
  foreach entry $found {
    lassign $entry net_name inst_name sbox
    set via [$sbox getBlockVia]
    set via_name [expr {$via eq "NULL" ? [[$sbox getTechVia] getName] : [$via getName]}]
    puts [format "%s: removed %s %s in %s at (%.2f %.2f) - (%.2f %.2f)" $prefix $net_name $via_name $inst_name \
      [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
      [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
    odb::dbSBox_destroy $sbox
  }
  set left [llength [pad_topvia2 $block $bondpad_cell]]
  if {$left > 0} {
    error "$prefix: $left TopVia2 arrays of the supply nets still inside pads"
  }
  return [llength $found]
}
