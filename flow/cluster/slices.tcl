# slice placement
# The upper row is placed R0 with its link edge north and the lower row MX with
# its link edge south, so that both rows turn their output and control edge to
# the spine.
foreach inst [slice_instances] index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$left + $column * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_row_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_row_y] -orientation MX
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
