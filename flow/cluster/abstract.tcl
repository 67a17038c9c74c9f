set design $::env(DESIGN)
set results $::env(RESULTS)
file mkdir $results
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# The writer obstructs every layer that holds metal and gives VDD and VSS only
# the grid's M9 pins outside the slices, under an M9 obstruction over the die.
# Its shapes on M1 to M7 are kept, but for a gap at every signal pin. M8 and M9
# are written again below from the grid itself.
write_abstract_lef $results/${design}_shapes.lef
set channel [open $results/${design}_shapes.lef]
set text [read $channel]
close $channel
file delete $results/${design}_shapes.lef

set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
set power_nets {VDD POWER VSS GROUND}

proc to_dbu {values} {
  return [lmap value $values {expr {round($value * $::dbu)}}]
}

proc to_microns {rect} {
  return [join [lmap value $rect {format %.3f [expr {$value / double($::dbu)}]}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# the parts of a rectangle outside a box
proc cut {rect box} {
  if {![overlaps $rect $box]} {
    return [list $rect]
  }
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  set pieces {}
  if {$x1 < $bx1} {
    lappend pieces [list $x1 $y1 $bx1 $y2]
  }
  if {$bx2 < $x2} {
    lappend pieces [list $bx2 $y1 $x2 $y2]
  }
  set left [expr {max($x1, $bx1)}]
  set right [expr {min($x2, $bx2)}]
  if {$y1 < $by1} {
    lappend pieces [list $left $y1 $right $by1]
  }
  if {$by2 < $y2} {
    lappend pieces [list $left $by2 $right $y2]
  }
  return $pieces
}

# obstructions of the writer by layer
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
  error "the abstract writer gave no obstructions"
}
set obstructions [dict create]
set layer ""
foreach line [split [string range $text {*}$body] "\n"] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    error "unexpected line in the writer's obstructions: $line"
  }
  if {$layer in $obstruction_layers} {
    dict lappend obstructions $layer [to_dbu [list $x1 $y1 $x2 $y2]]
  }
}

# pin gaps
# Each signal pin is kept clear along its edge by the layer's spacing, so that
# a wire of the integrating level reaches it from outside the die. Its own
# wire on the inner side stays obstructed.
set gaps [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set spacing [[$box getTechLayer] getSpacing]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        set rect [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
      } elseif {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
        set rect [list [$box xMin] [expr {[$box yMin] - $spacing}] [$box xMax] [expr {[$box yMax] + $spacing}]]
      } else {
        error "pin [$bterm getName] on $layer lies off the die edge"
      }
      dict lappend gaps $layer $rect
    }
  }
}
dict for {layer boxes} $gaps {
  set kept {}
  foreach rect [dict get $obstructions $layer] {
    set pieces [list $rect]
    foreach box $boxes {
      if {[overlaps $rect $box]} {
        set pieces [concat {*}[lmap piece $pieces {cut $piece $box}]]
      }
    }
    lappend kept {*}$pieces
  }
  dict set obstructions $layer $kept
}

# M8 over the slices
# The slices' abstracts close M8 but for their pin strips. The top's own M8
# straps run between the slices, and become pins below.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set origin [$inst getBBox]
  set height [$master getHeight]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M8"} {
      continue
    }
    switch [$inst getOrient] {
      R0 {
        set y1 [$box yMin]
        set y2 [$box yMax]
      }
      MX {
        set y1 [expr {$height - [$box yMax]}]
        set y2 [expr {$height - [$box yMin]}]
      }
      default {
        error "[$inst getName] is placed [$inst getOrient], not R0 or MX"
      }
    }
    dict lappend obstructions M8 [list [expr {[$origin xMin] + [$box xMin]}] [expr {[$origin yMin] + $y1}] \
      [expr {[$origin xMin] + [$box xMax]}] [expr {[$origin yMin] + $y2}]]
  }
}

# power pins
# Every M8 and M9 shape of the grid, the straps over the slices included, on
# which the bumps land. Pieces of one strap are joined.
proc join_straps {rects} {
  set joined {}
  foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
    lassign $rect x1 y1 x2 y2
    lassign [lindex $joined end] lx1 ly1 lx2 ly2
    if {[llength $joined] && $lx1 == $x1 && $lx2 == $x2 && $y1 <= $ly2} {
      lset joined end [list $x1 $ly1 $x2 [expr {max($ly2, $y2)}]]
    } else {
      lappend joined $rect
    }
  }
  set rects $joined
  set joined {}
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
    lassign $rect x1 y1 x2 y2
    lassign [lindex $joined end] lx1 ly1 lx2 ly2
    if {[llength $joined] && $ly1 == $y1 && $ly2 == $y2 && $x1 <= $lx2} {
      lset joined end [list $lx1 $y1 [expr {max($lx2, $x2)}] $y2]
    } else {
      lappend joined $rect
    }
  }
  return $joined
}

set power_pins ""
dict for {name use} $power_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $power_layers} {
        dict lappend shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  append power_pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer $power_layers {
    if {![dict exists $shapes $layer]} {
      error "$name has no shape on $layer"
    }
    append power_pins "      LAYER $layer ;\n"
    foreach rect [join_straps [dict get $shapes $layer]] {
      append power_pins "        RECT  [to_microns $rect] ;\n"
    }
  }
  append power_pins "    END\n  END $name\n"
}

# the abstract: signal pins of the writer, power pins and obstructions
set signal_pins [string range $text 0 [string first "\n  OBS\n" $text]]
foreach name [dict keys $power_nets] {
  regsub "\n  PIN $name\n.*?\n  END $name" $signal_pins "" signal_pins
}
set obstruction_text "  OBS\n"
foreach layer [concat $obstruction_layers M8] {
  if {![dict exists $obstructions $layer]} {
    continue
  }
  append obstruction_text "    LAYER $layer ;\n"
  foreach rect [dict get $obstructions $layer] {
    append obstruction_text "      RECT  [to_microns $rect] ;\n"
  }
}
append obstruction_text "  END\nEND $design\n\nEND LIBRARY\n"
set abstract [open $results/$design.lef w]
puts -nonewline $abstract "$signal_pins\n$power_pins$obstruction_text"
close $abstract

foreach layer [concat $obstruction_layers M8] {
  puts [format "%s obstructions %d" $layer [llength [dict get $obstructions $layer]]]
}
puts "signal pin gaps [llength [concat {*}[dict values $gaps]]]"
