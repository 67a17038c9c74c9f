# floorplan limits of the specification, tap reach of the kit
set spec_slices 8
set spec_channel_max 12.0
set kit_tap_reach 30.0

source [file join [file dirname [info script]] floorplan_procs.tcl]

source $::env(CHECK_SETTINGS)
source $::env(CHECK_TARGETS)

# The placed database itself, not its DEF, since only the database keeps the
# routing layers that placement set.
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set limits [read_limits $::env(CHECK_LIMITS)]

# slices by index
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [string map {\\ {}} [$inst getName]] $inst
  }
}

proc slice_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc slice_instances {} {
  set indices [lsort -integer [lmap {index orient edge} $::slice_rows {set index}]]
  if {$indices ne [lsearch -all [lrepeat $::spec_slices x] x]} {
    error "the targets list slices $indices, not 0 to [expr {$::spec_slices - 1}]"
  }
  set slices {}
  foreach index $indices {
    set name [format $::slice_pattern $index]
    if {![dict exists $::blocks $name]} {
      error "no slice $name"
    }
    set inst [dict get $::blocks $name]
    if {[[$inst getMaster] getName] ne $::slice_master} {
      error "$name is a [[$inst getMaster] getName], not a $::slice_master"
    }
    lappend slices $inst
  }
  if {[dict size $::blocks] != $::spec_slices} {
    error "[dict size $::blocks] blocks placed, not $::spec_slices"
  }
  return $slices
}

proc west_to_east {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

# rows as placed, {lower upper}, each west to east
proc placed_rows {} {
  set rows {}
  foreach inst [slice_instances] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  if {[dict size $rows] != 2} {
    error "the slices lie in [dict size $rows] rows, not 2"
  }
  return [lmap y [lsort -integer [dict keys $rows]] {west_to_east [dict get $rows $y]}]
}

# the spine lies between the rows
proc spine_bounds {} {
  lassign [placed_rows] lower upper
  set bottom [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
  set top [tcl::mathfunc::min {*}[lmap inst $upper {[$inst getBBox] yMin}]]
  return [list $bottom $top]
}

# y span of a slice's pins that match a pattern
proc pin_span {inst pattern} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  if {![llength $low]} {
    error "[slice_name $inst] has no pin $pattern"
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

proc span_edge {inst span} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $span low high
  if {$low > $middle} {
    return north
  } elseif {$high < $middle} {
    return south
  }
  return both
}

# slice pins on a net, also behind the buffers on it and, given gates, behind
# as many two-input AND gates
proc slice_pins_on {net {gates 0}} {
  set found {}
  set seen {}
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend found $iterm
        } elseif {[is_buffer $inst]} {
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] in {SIGNAL CLOCK} && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        } elseif {$gates > 0 && [$iterm isOutputSignal] && [string match AND2x* [[$inst getMaster] getName]]} {
          incr gates -1
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# the port that clocks a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [is_buffer $driver])} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# highest routing level of a net's wire
proc wire_top_level {wire} {
  set level 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# outline: near 2:1 with the long edge north, within the frozen area
check outline {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  set area [expr {$width * $height}]
  lassign $outline_aspect low high
  set frozen [dict get $limits die_area_um2 max]
  result outline [expr {$aspect >= $low && $aspect <= $high && $area <= $frozen}] \
    [format "%.3f x %.3f um, aspect %.3f, limits %.1f to %.1f, long edge north, %.0f um2 of %.0f frozen" \
      $width $height $aspect $low $high $area $frozen]
}

# slices: two rows of four, the lower row mirrored, links out to the die
# edges and outputs to the spine
check slices {
  set problems {}
  lassign [placed_rows] lower upper
  set slices [slice_instances]
  foreach {index orient edge} $slice_rows {
    set inst [lindex $slices $index]
    if {$edge ni {north south}} {
      error "slice $index has its link $edge"
    }
    set row [expr {$edge eq "north" ? "upper" : "lower"}]
    set placed_row [expr {$inst in $upper ? "upper" : "lower"}]
    set link [span_edge $inst [pin_span $inst in_*]]
    set outputs [span_edge $inst [pin_span $inst out_*]]
    set spine_edge [expr {$edge eq "north" ? "south" : "north"}]
    if {[$inst getOrient] ne $orient || $placed_row ne $row || $link ne $edge || $outputs ne $spine_edge} {
      lappend problems "[slice_name $inst] is [$inst getOrient] in the $placed_row row with its link $link\
        and outputs $outputs, given $orient in the $row row with its link $edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[slice_name $inst] is [$inst getPlacementStatus]"
    }
  }
  if {[llength $lower] != [llength $upper]} {
    lappend problems "rows of [llength $lower] and [llength $upper] slices"
  }
  set upper_columns [lmap inst $upper {[$inst getBBox] xMin}]
  set lower_columns [lmap inst $lower {[$inst getBBox] xMin}]
  if {$upper_columns ne $lower_columns} {
    lappend problems "the rows' columns differ, [lmap x $upper_columns {um $x}] and [lmap x $lower_columns {um $x}] um"
  }
  lassign [spine_bounds] spine_bottom spine_top
  if {$spine_top <= $spine_bottom} {
    lappend problems "the rows overlap"
  }
  set groups {}
  foreach {index orient edge} $slice_rows {
    dict lappend groups "$orient with the link $edge" $index
  }
  result slices [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    [format "%s, outputs facing a spine of %.3f um" \
      [join [lmap {group indices} $groups {string cat "$indices $group"}] ", "] [um [expr {$spine_top - $spine_bottom}]]]}]
}

# plain channels: between the columns and along the die edges, not the spine
check channels {
  set problems {}
  set widths {}
  set channels {}
  lassign [placed_rows] lower upper
  foreach members [list $upper $lower] {
    lappend channels "west of [slice_name [lindex $members 0]]" \
      [expr {[[[lindex $members 0] getBBox] xMin] - [$die xMin]}]
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
      lappend channels "between [slice_name $west] and [slice_name $east]" \
        [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    }
    lappend channels "east of [slice_name [lindex $members end]]" \
      [expr {[$die xMax] - [[[lindex $members end] getBBox] xMax]}]
  }
  lappend channels "north of the upper row" \
    [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap inst $upper {[$inst getBBox] yMax}]]}]
  lappend channels "south of the lower row" \
    [expr {[tcl::mathfunc::min {*}[lmap inst $lower {[$inst getBBox] yMin}]] - [$die yMin]}]
  foreach {where width} $channels {
    lappend widths [um $width]
    if {$width <= 0} {
      lappend problems "no channel $where"
    } elseif {[um $width] > $channel_max} {
      lappend problems [format "channel $where %.3f um wide" [um $width]]
    }
  }
  if {$channel_max > $spec_channel_max} {
    lappend problems "channel limit $channel_max um in the settings"
  }
  set widths [lsort -real $widths]
  result channels [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    [format "%d channels of %.3f to %.3f um, limit %.1f um" [llength $widths] [lindex $widths 0] [lindex $widths end] $channel_max]}]
}

# halos: no cell within the keep-out around a slice
check halos {
  set intruders [cells_near [slice_instances] $slice_halo $slice_halo]
  result halos [expr {[llength $intruders] == 0}] \
    [string trim "[llength $intruders] cells inside the slice halos of $slice_halo um [lrange $intruders 0 4]"]
}

# pins: sides by interface, each link pin over the slice pin that it feeds
# (link{i}_ready through the gate that holds it low in the slice's reset),
# west and east pins within the spine
check pins {
  set problems {}
  set counts {}
  set slices [slice_instances]
  lassign [spine_bounds] spine_bottom spine_top
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend problems "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } else {
      set side inside
    }
    dict incr counts $side
    if {$side ne [pin_side $name]} {
      lappend problems "$name on the $side edge, given [pin_side $name]"
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^link([0-9]+)_} $name -> index]} {
      set pins [slice_pins_on [$bterm getNet] [string match link*_ready $name]]
      if {[string match link*_ready $name]} {
        # the gate's other input, the tap's reset register, also drives rst_n
        set pins [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "in_ready" ? $pin : [continue]}}]
      }
      set slice [lindex $slices $index]
      if {[llength $pins] != 1 || [[lindex $pins 0] getInst] ne $slice} {
        lappend problems "$name reaches [llength $pins] slice pins, not one of [slice_name $slice]"
        continue
      }
      set pin [[lindex $pins 0] getBBox]
      set offset [um [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]]
      if {$offset > $link_pin_tolerance} {
        lappend problems [format "$name %.3f um off its slice pin" $offset]
      }
      if {$layer ne $link_pin_layer} {
        lappend problems "$name on $layer, given $link_pin_layer"
      }
    } elseif {$side in {west east}} {
      set reach [expr {($side eq "west" ? $west_pin_reach : $east_pin_reach) * $dbu}]
      if {$y < $spine_bottom - $reach || $y > $spine_top + $reach} {
        lappend problems [format "$name at y %.3f um, outside the spine" [um $y]]
      }
      set layers [expr {$name eq "clk" ? $clock_pin_layer : $edge_pin_layers}]
      if {$layer ni $layers} {
        lappend problems "$name on $layer, given $layers"
      }
    }
  }
  result pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "[join [lmap {side count} $counts {string cat "$count $side"}] ", "], links on their slice pins, west and east within the spine"}]
}

# taps: every cell within reach of a tap in its own row
check taps {
  lassign [tap_distances $tap_reach] cells worst far
  result taps [expr {[llength $far] == 0 && $tap_reach <= $kit_tap_reach && $tap_distance < $tap_reach}] \
    [format "%d cells, farthest %.1f um from a tap in its row, reach %.0f um, %d beyond" \
      $cells $worst $tap_reach [llength $far]]
}

# scan: slice bits straight through their slice, the top's own chains each
# of one clock and within max_chain, every scan flop in exactly one chain
check scan {
  set problems {}
  set slices [slice_instances]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend problems "[$inst getName] ($master) is no scan flop"
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match "$scan_inputs\\\[*" [$bterm getName]]} {
      incr ports
    }
  }
  lassign $slice_chain_bits first_bit last_bit
  set slice_bits [expr {$last_bit - $first_bit + 1}]
  if {$slice_bits != $spec_slices * $slice_chains} {
    lappend problems "slice bits $slice_chain_bits for $spec_slices slices of $slice_chains chains"
  }
  if {$ports != $slice_bits + [dict size $own_chains]} {
    lappend problems "$ports scan inputs for $slice_bits slice bits and [dict size $own_chains] chains of the top"
  }

  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set slice [lindex $slices [expr {($bit - $first_bit) / $slice_chains}]]
    set chain [expr {($bit - $first_bit) % $slice_chains}]
    set scan_in [$block findBTerm "$scan_inputs\[$bit\]"]
    if {$scan_in eq "NULL"} {
      lappend problems "no port $scan_inputs\[$bit\]"
      continue
    }
    lassign [next_hop [$scan_in getNet] ""] kind item
    if {$kind ne "block" || [$item getInst] ne $slice || [[$item getMTerm] getName] ne "scan_in\[$chain\]"} {
      lappend problems "bit $bit does not enter [slice_name $slice] at scan_in\[$chain\]"
      continue
    }
    set port "$scan_outputs\[$bit\]"
    lassign [next_hop [[$slice findITerm "scan_out\[$chain\]"] getNet] $port] kind item
    if {$kind ne "port"} {
      lappend problems "bit $bit does not leave [slice_name $slice] straight to $port"
    }
  }

  set lengths {}
  dict for {bit clock} $own_chains {
    set scan_in [$block findBTerm "$scan_inputs\[$bit\]"]
    if {$scan_in eq "NULL"} {
      lappend problems "no port $scan_inputs\[$bit\]"
      continue
    }
    set port "$scan_outputs\[$bit\]"
    set net [$scan_in getNet]
    set length 0
    set others {}
    while 1 {
      lassign [next_hop $net $port] kind item
      if {$kind eq "port"} {
        break
      }
      if {$kind ne "flop"} {
        lappend problems "chain $bit breaks after $length flops"
        break
      }
      set name [$item getName]
      if {[dict get $flops $name]} {
        lappend problems "$name twice in the chains"
        break
      }
      dict set flops $name 1
      incr length
      set source [clock_port $item]
      if {$source ne $clock} {
        dict incr others $source
      }
      set net [[$item findITerm QN] getNet]
    }
    dict for {source count} $others {
      lappend problems "chain $bit of $clock holds $count flops clocked by $source"
    }
    if {$length > $max_chain} {
      lappend problems "chain $bit holds $length flops, over $max_chain"
    }
    lappend lengths "$bit $clock $length"
  }
  set unchained [llength [lsearch -all [dict values $flops] 0]]
  if {$unchained} {
    lappend problems "$unchained scan flops in no chain"
  }
  result scan [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "bits $first_bit to $last_bit through their slices, [join $lengths ", "] flops, limit $max_chain"}]
}

# grid: VDD and VSS straps on the supply layers, and the top's supply layer
# over every M9 supply pin of the slices, running past both slice edges
check grid {
  set problems {}
  if {$grid_pin_layer ni $supply_layers} {
    lappend problems "supply pins on $grid_pin_layer, outside $supply_layers"
  }
  set pin_layer [$tech findLayer $grid_pin_layer]
  set slices [slice_instances]
  set joined 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set straps {}
    set runs {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict incr straps [[$box getTechLayer] getName]
        if {[$box getTechLayer] eq $pin_layer} {
          dict lappend runs [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        }
      }
    }
    foreach layer $supply_layers {
      if {![dict exists $straps $layer]} {
        lappend problems "$name has no strap on $layer"
      }
    }
    foreach slice $slices {
      set iterm [$slice findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
        lappend problems "[slice_name $slice]/$name not on $name"
        continue
      }
      set keep [$slice getBBox]
      set pins 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer pin
        if {$layer ne $pin_layer} {
          continue
        }
        incr pins
        set spans {}
        dict for {key spans_of_key} $runs {
          lassign $key left right
          if {$left <= [$pin xMin] && $right >= [$pin xMax]} {
            lappend spans {*}$spans_of_key
          }
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
          if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
          } else {
            lappend merged $span
          }
        }
        set reach {}
        foreach span $merged {
          if {[lindex $span 0] <= [$pin yMin] && [lindex $span 1] >= [$pin yMax]} {
            set reach $span
          }
        }
        if {![llength $reach] || [lindex $reach 0] > [$pin yMin] || [lindex $reach 1] < [$pin yMax]} {
          lappend problems [format "[slice_name $slice] $name pin at x %.3f um not under the top's $grid_pin_layer" \
            [um [$pin xMin]]]
        } elseif {[lindex $reach 0] >= [$keep yMin] || [lindex $reach 1] <= [$keep yMax]} {
          lappend problems [format "[slice_name $slice] $name pin at x %.3f um not joined to a strap beyond the slice" \
            [um [$pin xMin]]]
        } else {
          incr joined
        }
      }
      if {$pins == 0} {
        lappend problems "[slice_name $slice] has no $name pin on $grid_pin_layer"
      }
    }
  }
  result grid [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "VDD and VSS straps on [join $supply_layers " and "], $joined $grid_pin_layer supply pins of [llength $slices] slices joined to them"}]
}

# layers: signals and clocks up to the limit in the settings and in the
# database, above it only supply
check layers {
  set problems {}
  set top_layer [dict get $limits top_layer]
  set top [layer_number $top_layer]
  lassign [split $signal_layers -] low high
  lassign [split $clock_layers -] clock_low clock_high
  if {[layer_number $high] > $top} {
    lappend problems "signal layers $signal_layers above $top_layer"
  }
  if {[layer_number $clock_low] < [layer_number $low] || [layer_number $clock_high] > [layer_number $high]} {
    lappend problems "clock layers $clock_layers outside $signal_layers"
  }
  foreach {method layer} [list getMinRoutingLayer $low getMaxRoutingLayer $high \
      getMinLayerForClock $clock_low getMaxLayerForClock $clock_high] {
    if {[$block $method] != [layer_number $layer]} {
      lappend problems "the database's $method is [$block $method], not $layer"
    }
  }
  if {$grid_pin_layer ne [dict get $limits top_supply_layer]} {
    lappend problems "supply pins on $grid_pin_layer, not [dict get $limits top_supply_layer]"
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set problem "[$bterm getName] pin on $layer"
        if {($supply ? $layer ne $grid_pin_layer : [layer_number $layer] > $top) && $problem ni $problems} {
          lappend problems $problem
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > $top} {
          lappend problems "[$net getName] has special wire above $top_layer"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_top_level $wire] > $top} {
      lappend problems "[$net getName] routed above $top_layer"
    }
  }
  result layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "signals $signal_layers, clocks $clock_layers in the settings and the database, limit $top_layer, supply pins $grid_pin_layer"}]
}

finish
