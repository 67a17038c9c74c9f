# Every M9 strap held at the supply: sources of the strap's width every
# 1.2 um along each strap, with no pad drawn. Each slice copy is then fed as
# it is alone, so that its cells must show the drops of its solve alone.
source scripts/ir_variants/points.tcl
set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        for {set y [expr {[$wire yMin] / double($dbu) + 0.3}]} {$y < [$wire yMax] / double($dbu)} {set y [expr {$y + 1.2}]} {
          lappend pads [list $net_name $x $y 0.48]
        }
      }
    }
  }
}
