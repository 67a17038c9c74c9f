# sides by interface
proc pin_side {name} {
  global pin_sides
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  error "no side for pin $name"
}

proc bus_bits {bus} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# north, west to east: the link lanes, with the handshake in the middle
set lanes [llength [bus_bits in_row_valid]]
set key_width [expr {[llength [bus_bits in_key]] / $lanes}]
set value_width [expr {[llength [bus_bits in_value]] / $lanes}]
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend north in_valid in_ready in_eos
  }
  for {set bit 0} {$bit < $key_width} {incr bit} {
    lappend north "in_key\[[expr {$lane * $key_width + $bit}]\]"
  }
  for {set bit 0} {$bit < $value_width} {incr bit} {
    lappend north "in_value\[[expr {$lane * $value_width + $bit}]\]"
  }
  lappend north "in_row_valid\[$lane\]"
}

# south: group rows spread over the edge, control and scan beside the clock
set row_bits [bus_bits out_data]
set half [expr {[llength $row_bits] / 2}]
set south_west {}
set south_east {}
foreach bit [lrange $row_bits 0 [expr {$half - 1}]] {
  lappend south_west "out_data\[$bit\]"
}
foreach bit [lrange $row_bits $half end] {
  lappend south_east "out_data\[$bit\]"
}
set listed [concat $north $south_west $south_east $center_pin]
set control {}
set scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $listed $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match scan_* $name]} {
    lappend scan $name
  } else {
    lappend control $name
  }
}
set south_west [concat $south_west [lsort -dictionary $control]]
set south_east [concat [lsort -dictionary $scan] $south_east]

# every pin must land on the side its interface is given
foreach {names side} [list $north north $south_west south $south_east south $center_pin south] {
  foreach name $names {
    if {[pin_side $name] ne $side} {
      error "pin $name belongs on the [pin_side $name] edge, not $side"
    }
  }
}

# evenly spread on tracks of the pin layer
set layer [$tech findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$track_grid getGridPatternX 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$track_grid getGridPatternX 0] 2] / double($dbu)}]
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set pin_length [expr {$track_pitch * ceil([$layer getArea] / double($dbu * $dbu) / $pin_width / $track_pitch)}]
set die_height [expr {$core_uy + $core_margin}]

proc place_edge {names from to edge_y} {
  global track_origin track_pitch pin_layer pin_width pin_length
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track_pitch} {
    error "$count pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$track_origin + $track_pitch * round(($x - $track_origin) / $track_pitch)}]
    set y [expr {$edge_y == 0 ? $pin_length / 2 : $edge_y - $pin_length / 2}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_length]
    incr index
  }
}

set middle [expr {($core_lx + $core_ux) / 2}]
set gap [expr {4 * $track_pitch}]
place_edge $north $core_lx $core_ux $die_height
place_edge $south_west $core_lx [expr {$middle - $gap}] 0
place_edge [list $center_pin] [expr {$middle - $gap}] [expr {$middle + $gap}] 0
place_edge $south_east [expr {$middle + $gap}] $core_ux 0
