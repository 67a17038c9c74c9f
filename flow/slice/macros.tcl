# SRAMs by master, input and output FIFO by instance name
proc find_srams {pattern count} {
  global block sram_master
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] SRAMs matching $pattern, expected $count"
  }
  return [lsort -dictionary $found]
}
set input_srams [find_srams $input_fifo_srams $input_fifo_count]
set output_srams [find_srams $output_fifo_srams $output_fifo_count]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Each pair faces a shared logic channel with its pin edges (left edge in R0),
# so the western SRAM of a pair is mirrored. Pairs stand back to back, and the
# outer ones are flush with the core edge so that no short rows are left
# beside them.
set pairs [expr {$input_fifo_count / 2}]
set channel [expr {$site_width * floor(($core_width - 2 * $pairs * $sram_width) / $pairs / $site_width)}]
if {$channel < $min_channel} {
  error "SRAM channel of $channel um is below $min_channel um"
}
set pair_x {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [expr {$core_lx + $pair * (2 * $sram_width + $channel)}]
  set east [expr {$west + $sram_width + $channel}]
  if {$pair == $pairs - 1} {
    set east [expr {$core_ux - $sram_width}]
  }
  lappend pair_x $west $east
}

# input FIFO under the link band, output FIFO above the south band
# The output pairs stand under the outer input pairs, leaving the middle free
# for the control logic around the clock pin.
set input_y [expr {$row_height * floor(($core_uy - $link_band - $sram_height) / $row_height)}]
set output_y [expr {$row_height * ceil(($core_ly + $output_band) / $row_height)}]

# Each row also keeps the SRAM pins on tracks of their layer, since the
# router finds no access to a pin between tracks.
set pin_grid [$block findTrackGrid [$tech findLayer $sram_pin_layer]]
lassign [$pin_grid getGridPatternY 0] track_origin - track_step
set pin_box [[lindex [[lindex [$sram getMTerms] 0] getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin}]
proc on_tracks {y} {
  global dbu pin_offset track_step
  expr {(round($y * $dbu) + $pin_offset) % $track_step == 0}
}
for {set step 0} {![on_tracks $input_y] && $step < 16} {incr step} {
  set input_y [expr {$input_y - $row_height}]
}
for {set step 0} {![on_tracks $output_y] && $step < 16} {incr step} {
  set output_y [expr {$output_y + $row_height}]
}
if {![on_tracks $input_y] || ![on_tracks $output_y]} {
  error "no SRAM row puts the $sram_pin_layer pins on tracks"
}
set output_x [concat [lrange $pair_x 0 1] [lrange $pair_x end-1 end]]

# An unmirrored SRAM's access wires end on the crossing tracks of the pin
# layer, and a track in the outer part of its pins puts that end next to the
# supply pins behind them. Such an SRAM moves west until a track lies at
# least sram_track_inset into its pins.
lassign [$pin_grid getGridPatternX 0] cross_origin - cross_step
set pin_width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set track_inset [expr {round($sram_track_inset * $dbu)}]

proc place_pairs {names xs y} {
  global dbu cross_origin cross_step pin_width track_inset
  foreach name $names x $xs orient [lrepeat [expr {[llength $names] / 2}] MY R0] {
    if {$orient eq "R0"} {
      set x [expr {round($x * $dbu)}]
      while {($cross_origin - $x - $track_inset) % $cross_step > $pin_width - $track_inset} {
        incr x -1
      }
      set x [expr {$x / double($dbu)}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}
place_pairs $input_srams $pair_x $input_y
place_pairs $output_srams $output_x $output_y
puts [format "SRAM channels %.3f um, input row at %.3f um, output row at %.3f um" $channel $input_y $output_y]

# The SRAM's own obstruction on the pin layer stops short of the pin edge,
# and the strip left open is full of its supply pins. The router took that
# strip for access wires and shorted them to the supplies, so it is closed
# here from the supply pins' edge on.
set sram_obstruction {}
foreach obstruction [$sram getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq $sram_pin_layer} {
    set sram_obstruction $obstruction
  }
}
set supply_edge [$sram getWidth]
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set supply_edge [expr {min($supply_edge, [$box xMin])}]
      }
    }
  }
}
foreach name [concat $input_srams $output_srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set strip [expr {[$sram_obstruction xMin] - $supply_edge}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - [$sram_obstruction xMin]}]
  } else {
    set x1 [expr {[$box xMin] + $supply_edge}]
  }
  odb::dbObstruction_create $block [$tech findLayer $sram_pin_layer] \
    $x1 [$box yMin] [expr {$x1 + $strip}] [$box yMax]
}

# The via from an access wire up to the next layer takes the first track of
# that layer outside the pin edge, which lies a few nm from the SRAM's own
# obstruction there. Its landing can then grow only along the track, between
# the landings of the neighbouring pins, and the router left one such landing
# under the minimum area (run R29). That track is closed along every pin edge.
set next_layer [$tech findRoutingLayer [expr {[[$tech findLayer $sram_pin_layer] getRoutingLevel] + 1}]]
set keepout [expr {round($sram_edge_keepout * $dbu)}]
foreach name [concat $input_srams $output_srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
  } else {
    set x1 [expr {[$box xMin] - $keepout}]
  }
  odb::dbObstruction_create $block $next_layer $x1 [$box yMin] [expr {$x1 + $keepout}] [$box yMax]
}
