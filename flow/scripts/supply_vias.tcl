# The supply nets' V1 arrays: {sbox x0 y0 x1 y1} for each via that has V1 cuts, with the box
# around its cuts
proc supply_v1_arrays {block} {
  set arrays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] vx vy
        set box {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
          set cut [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
          if {$box eq {}} {
            set box $cut
          } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $cut 0])}] [expr {min($y0, [lindex $cut 1])}] \
              [expr {max($x1, [lindex $cut 2])}] [expr {max($y1, [lindex $cut 3])}]]
          }
        }
        if {$box ne {}} {
          lappend arrays [list $sbox {*}$box]
        }
      }
    }
  }
  return $arrays
}
