proc bump_pads {bumps_csv pad_um contact_um volts_by_net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set m9 [$tech findLayer M9]
  set pad_layer [$tech findLayer Pad]
  set cut_layer [$tech findLayer V9]

  # The kit's wire values stop at M9: where the database has none, the pad
  # takes M9's sheet resistance and its cuts V8's resistance a cut, whose cut
  # width V9 shares.
  if {[$pad_layer getResistance] <= 0} {
    $pad_layer setResistance [$m9 getResistance]
  }
  if {[$cut_layer getResistance] <= 0} {
    $cut_layer setResistance [[$tech findLayer V8] getResistance]
  }

  # bump map
  set bumps {}
  set channel [open $bumps_csv]
  gets $channel
  gets $channel header
  if {$header ne "bump,net,x_um,y_um,pad_um,over"} {
    error "$bumps_csv: unexpected header '$header'"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name net x y
    lappend bumps [list $name $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $channel
  if {![llength $bumps]} {
    error "$bumps_csv lists no bumps"
  }

  # M9 straps of each net, the top's and any drawn over the slices
  set straps {}
  foreach net_name [dict keys $volts_by_net] {
    set net [$block findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    dict set straps $net_name $boxes
  }

  # one cut array a strap width long, cut width and spacing from the layer
  set cut [$cut_layer getWidth]
  set cut_pitch [expr {$cut + [$cut_layer getSpacing]}]
  set widths {}
  dict for {net_name boxes} $straps {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend widths [expr {$x2 - $x1}]
    }
  }
  set width [tcl::mathfunc::min {*}$widths]
  set half [expr {$width / 2}]
  set count [expr {int(($width - $cut) / $cut_pitch) + 1}]
  set via [$block findVia bump_v9]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block bump_v9]
    odb::dbBox_create $via $m9 -$half -$half $half $half
    odb::dbBox_create $via $pad_layer -$half -$half $half $half
    set start [expr {-($count - 1) * $cut_pitch / 2 - $cut / 2}]
    for {set i 0} {$i < $count} {incr i} {
      for {set j 0} {$j < $count} {incr j} {
        set x [expr {$start + $i * $cut_pitch}]
        set y [expr {$start + $j * $cut_pitch}]
        odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
      }
    }
  }

  # pads, cut arrays and sources
  set pad_half [expr {round($pad_um * $dbu / 2)}]
  set sources {}
  set arrays 0
  foreach bump $bumps {
    lassign $bump name net_name x y
    if {![dict exists $volts_by_net $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $pad_layer [expr {$x - $pad_half}] [expr {$y - $pad_half}] \
      [expr {$x + $pad_half}] [expr {$y + $pad_half}] STRIPE
    set joined 0
    foreach box [dict get $straps $net_name] {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x - $pad_half || $x2 > $x + $pad_half} {
        continue
      }
      # Cut arrays stand one strap width apart along the strap, so that the
      # current enters it over the whole pad and not at one point.
      set low [expr {max($y1, $y - $pad_half) + $half}]
      set high [expr {min($y2, $y + $pad_half) - $half}]
      for {set at $low} {$at <= $high} {incr at $width} {
        odb::dbSBox_create $wire $via [expr {($x1 + $x2) / 2}] $at STRIPE
        incr arrays
      }
      incr joined
    }
    if {!$joined} {
      error "bump $name ($net_name) covers no M9 strap of its net"
    }
    lappend sources [list $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $contact_um]
  }
  puts [format "bump pads: %d pads of %.1f um, %d cut arrays of %dx%d cuts, contact %.1f um" \
    [llength $sources] $pad_um $arrays $count $count $contact_um]
  return $sources
}

# the sources of one net as the drop analysis reads them
proc write_bump_sources {sources net_name volts path} {
  set channel [open $path w]
  set count 0
  foreach source $sources {
    lassign $source net x y size
    if {$net eq $net_name} {
      puts $channel "$x, $y, $size, $volts"
      incr count
    }
  }
  close $channel
  if {!$count} {
    error "no bump of $net_name"
  }
  return $count
}
