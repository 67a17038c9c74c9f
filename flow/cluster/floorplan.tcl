source flow/common/open.tcl
source flow/cluster/query.tcl

# slice abstract
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# column pitch
# The top draws its M9 straps on the slices' M9 pins, so every column starts a
# whole number of strap periods after the first.
set vdd_shapes [m9_shapes $slice VDD]
if {[llength $vdd_shapes] < 2} {
  error "the slice abstract has fewer than two M9 VDD shapes"
}
set strap_period [expr {[lindex $vdd_shapes 1 0] - [lindex $vdd_shapes 0 0]}]
set period_dbu [dbu $strap_period]
set step_dbu [dbu $origin_step]
set column_step [microns [expr {$period_dbu / [gcd $period_dbu $step_dbu] * $step_dbu}]]
set column_pitch [snap_up [expr {$slice_width + $column_gap_min}] $column_step]
set column_gap [expr {$column_pitch - $slice_width}]
if {$column_gap > $channel_max} {
  error "column gap of $column_gap um is over $channel_max um (M9 period $strap_period um)"
}

# rows and spine
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set left [snap_up $edge_x $origin_step]
set lower_row_y [snap_up $edge_y $row_height]
set spine_bottom [expr {$lower_row_y + $slice_height}]
set upper_row_y [snap_up [expr {$spine_bottom + $spine_height}] $row_height]
set die_width [snap_up [expr {2 * $left + 3 * $column_pitch + $slice_width}] $origin_step]
set die_height [snap_up [expr {$upper_row_y + $slice_height + $lower_row_y}] $row_height]
set right_gap [expr {$die_width - $left - 3 * $column_pitch - $slice_width}]
set top_gap [expr {$die_height - $upper_row_y - $slice_height}]
foreach gap [list $left $right_gap $lower_row_y $top_gap] {
  if {$gap > $channel_max} {
    error "edge channel of $gap um is over $channel_max um"
  }
}
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, columns %.3f um apart (channel %.3f um), spine %.3f to %.3f um" \
  $die_width $die_height $slice_width $slice_height $column_pitch $column_gap $spine_bottom $upper_row_y]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/cluster/slices.tcl

# halos
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

source flow/cluster/pins.tcl
source flow/cluster/taps.tcl
source flow/cluster/grid.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
