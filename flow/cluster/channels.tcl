# boxes of the channels beside the two slice rows, in dbu
proc channel_boxes {} {
  set core [$::block getCoreArea]
  set slices [slice_instances]
  set boxes {}
  foreach row [list [lrange $slices 0 3] [lrange $slices 4 7]] {
    set spans [lsort -integer -index 0 [lmap inst $row {
      set box [$inst getBBox]
      list [$box xMin] [$box xMax]
    }]]
    set bottom [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]
    set top [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]
    set left [$core xMin]
    foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
      if {[lindex $span 0] > $left} {
        lappend boxes [list $left $bottom [lindex $span 0] $top]
      }
      set left [lindex $span 1]
    }
  }
  return $boxes
}

# The placer spills the stream outputs' inverters and port buffers out of
# the crowded east end of the spine, and repair buffers out of the west end,
# into the channels beside the end slices. Those are only a few um wide, and
# global routing overflowed there. The stages that move cells after the
# placement close every channel beside a slice row to cells while they do,
# and open them again for the placement check, since the channels' taps lie
# under the blockages. The cells in a channel are moved into the spine at
# their own x, and the legalizer then takes them to the nearest free rows.
proc close_channels {} {
  set ::channel_blockages {}
  set spine [lmap value [spine_bounds] {dbu $value}]
  set moved 0
  foreach box [channel_boxes] {
    lassign $box x1 y1 x2 y2
    lappend ::channel_blockages [odb::dbBlockage_create $::block $x1 $y1 $x2 $y2]
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$inst isFixed] || [$master getType] ne "CORE"} {
        continue
      }
      set inst_box [$inst getBBox]
      set x [$inst_box xMin]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x >= $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set y [expr {$y2 <= [lindex $spine 0] ? [lindex $spine 0] : [lindex $spine 1] - [$master getHeight]}]
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  detailed_placement
  puts "[llength [channel_boxes]] side channels closed, $moved cells moved out of them"
}

proc open_channels {} {
  foreach blockage $::channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::channel_blockages {}
}
