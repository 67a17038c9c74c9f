proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# the eight slices, in slice order
proc slice_instances {} {
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    set name [format $::slice_pattern $index]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::slice_master} {
      error "no slice $name"
    }
    lappend slices $inst
  }
  return $slices
}

# the spine lies between the lower row's top edge and the upper row's bottom edge
proc spine_bounds {} {
  set slices [slice_instances]
  set bottom [tcl::mathfunc::max {*}[lmap inst [lrange $slices 4 7] {[$inst getBBox] yMax}]]
  set top [tcl::mathfunc::min {*}[lmap inst [lrange $slices 0 3] {[$inst getBBox] yMin}]]
  return [list [microns $bottom] [microns $top]]
}

# M9 shapes of a supply pin as {x1 y1 x2 y2} in um, west to east; a master gives
# them in its own frame, an instance on the die
proc m9_shapes {object net} {
  set shapes {}
  if {[string match *dbMaster $object]} {
    foreach mpin [[$object findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend shapes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        }
      }
    }
  } else {
    foreach shape [[$object findITerm $net] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "M9"} {
        lappend shapes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
      }
    }
  }
  return [lsort -real -index 0 $shapes]
}
