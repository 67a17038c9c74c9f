source scripts/ir_variants/points.tcl

# every M9 strap held at the supply, a source of its width every 1.2 um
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
