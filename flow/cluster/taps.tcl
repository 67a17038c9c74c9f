# taps in the spine and the channels
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# The channels beside the slices are only a few um wide, so every row piece is
# checked for a tap of its own.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts [format "row %s at %.3f %.3f um has no tap" [$row getName] [microns [$box xMin]] [microns [$box yMin]]]
    incr bare
  }
}
if {$bare} {
  error "$bare rows without a tap"
}
