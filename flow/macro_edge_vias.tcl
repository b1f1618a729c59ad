# A supply strap that crosses a macro right at its pin edge gets a via onto the macro's first M4 rail, whose
# M4 ends 36 nm from the end of the signal pin beside it (the deck asks for 40 nm, M4.S.2). Such vias are
# taken out: the rail keeps the vias of the other straps that cross it. Sourced after pdngen, with the
# SRAM masters in macro_edge_cells.
set keep [expr {round(0.05 * $::dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_edge_cells} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set left ""
  set right ""
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [llength [[$term getMTerm] getMPins]] == 0} {
      continue
    }
    set pin [$term getBBox]
    if {[$pin xMin] == $x0} {
      set left [expr {$left eq "" ? [$pin xMax] : max($left, [$pin xMax])}]
    }
    if {[$pin xMax] == $x1} {
      set right [expr {$right eq "" ? [$pin xMin] : min($right, [$pin xMin])}]
    }
  }
  # the band beside the pins' ends, inside the macro, where no supply via may stand
  if {$left ne ""} {
    lappend edges [list $x0 [expr {$left + $keep}] [$box yMin] [$box yMax] [$inst getName]]
  }
  if {$right ne ""} {
    lappend edges [list [expr {$right - $keep}] $x1 [$box yMin] [$box yMax] [$inst getName]]
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set bx0 [$sbox xMin]
      set bx1 [$sbox xMax]
      set by0 [$sbox yMin]
      set by1 [$sbox yMax]
      foreach edge $edges {
        lassign $edge ex0 ex1 ey0 ey1
        if {$bx0 < $ex1 && $bx1 > $ex0 && $by0 < $ey1 && $by1 > $ey0} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "macro edge vias: [llength $edges] pin edges, $removed supply vias removed beside them"
