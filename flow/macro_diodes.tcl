# Beguinet-IEC antenna diodes at macro pins

# Put a diode beside each macro input and each gate that a macro drives. The
# SRAM and monitor abstracts carry no antenna area, so the checker cannot see
# long wires into their inputs or from their outputs. Nets that already hold
# a diode are left alone, so that a second call covers only the nets that
# timing repair has split since the first.
proc add_macro_diodes {block master bondpad prefix} {
  set protected {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      dict set protected [[[$inst findITerm A] getNet] getName] 1
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $bondpad} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $protected [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set spots {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend spots [list $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            set box [[$sink getInst] getBBox]
            lappend spots [list [$box xMin] [$box yMin]]
          }
        }
      }
      foreach spot $spots {
        set diode [odb::dbInst_create $block $master ${prefix}_$count]
        incr count
        $diode setLocation {*}$spot
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  return $count
}
