# floorplan limits of the specification, tap reach of the kit
set spec_utilization 0.53
set spec_utilization_tolerance 0.01
set spec_max_aspect 1.3
set spec_srams 10
set kit_tap_reach 30.0

source [file join [file dirname [info script]] floorplan_procs.tcl]

set macro_masters {}
source $::env(CHECK_SETTINGS)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# starting utilization from the netlist, over the core that the settings fix
# Flops count at the size of their scan twins. The netlist's block is dropped
# before the placed design is read.
proc start_utilization {netlist} {
  global core_size
  read_verilog $netlist
  link_design $::env(CHECK_TOP)
  set area 0.0
  set flops 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> size]} {
      set master [[ord::get_db] findMaster SDFH$size]
      if {$master eq "NULL"} {
        error "no scan twin of [[$inst getMaster] getName]"
      }
      incr flops
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    incr count
  }
  if {$count == 0} {
    error "no cell in $netlist"
  }
  lassign $core_size width height
  odb::dbChip_destroy [[ord::get_db] getChip]
  return [list [expr {$area / ($width * $height)}] $count $flops]
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set start_error ""
if {[catch {start_utilization $::env(CHECK_NETLIST)} start]} {
  set start_error $start
}

read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# sign-off routing limits
set limits [read_limits $::env(CHECK_LIMITS)]

# outline
check outline {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  result outline [expr {$width >= $height && $aspect <= $spec_max_aspect && $max_aspect <= $spec_max_aspect}] \
    [format "%.2f x %.2f um, aspect %.3f, long edge north, limit %.2f" $width $height $aspect $spec_max_aspect]
}

# utilization: the netlist's cells and SRAMs at the start, and cells, taps and
# SRAMs once placed, each over the core
check utilization {
  if {$start_error ne ""} {
    error "starting utilization: $start_error"
  }
  lassign $start start_share start_cells start_flops
  set area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  result utilization [expr {abs($start_share - $spec_utilization) <= $spec_utilization_tolerance \
      && $utilization >= $spec_utilization - 0.02 && $utilization <= $spec_utilization + 0.07}] \
    [format "%.1f%% at the start (%d cells of the netlist, the SRAMs among them and %d flops at their scan twins' size; limit %.0f to %.0f%%), %.1f%% placed" \
      [expr {100 * $start_share}] $start_cells $start_flops [expr {100 * ($spec_utilization - $spec_utilization_tolerance)}] \
      [expr {100 * ($spec_utilization + $spec_utilization_tolerance)}] [expr {100 * $utilization}]]
}

# SRAMs: upright, pin edges facing a shared channel, rows at the bands
proc sram_row {pattern} {
  set row {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend row [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap pair [lsort -integer -index 1 $row] {lindex $pair 0}]
}
check macros {
  set input_row [sram_row $input_fifo_srams]
  set output_row [sram_row $output_fifo_srams]
  set problems {}
  if {[llength $macros] != $spec_srams || [llength $input_row] != $input_fifo_count \
      || [llength $output_row] != $output_fifo_count} {
    lappend problems "[llength $macros] SRAMs, [llength $input_row] input and [llength $output_row] output"
  }
  foreach row [list $input_row $output_row] {
    foreach {west east} $row {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend problems "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face each other"
      }
      set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {$gap < $min_channel} {
        lappend problems [format "channel of %.2f um at [$west getName]" $gap]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  set link_edge [expr {[$core yMax] - $link_band * $dbu}]
  foreach inst $input_row {
    if {[[$inst getBBox] yMax] > $link_edge} {
      lappend problems "[$inst getName] reaches into the link band"
    }
  }
  set output_edge [expr {[$core yMin] + $output_band * $dbu}]
  foreach inst $output_row {
    if {[[$inst getBBox] yMin] < $output_edge} {
      lappend problems "[$inst getName] reaches into the south band"
    }
  }
  result macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "[llength $input_row] input and [llength $output_row] output SRAMs in facing pairs"}]
}

# halos: no cell within the keep-out around an SRAM
check halos {
  lassign $sram_halo halo_x halo_y
  set intruders [cells_near $macros $halo_x $halo_y]
  result halos [expr {[llength $intruders] == 0}] \
    [string trim "[llength $intruders] cells inside the SRAM halos of $halo_x x $halo_y um [lrange $intruders 0 4]"]
}

# pins: sides by interface, clock in the middle of the south edge, spread over the edge
check pins {
  set problems {}
  set spans [dict create north {} south {}]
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
    } else {
      set side other
    }
    if {$side ne [pin_side $name] || $layer ne $pin_layer} {
      lappend problems "$name on the $side edge ($layer), given [pin_side $name] ($pin_layer)"
    }
    if {[dict exists $spans $side]} {
      dict lappend spans $side [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$name eq $center_pin} {
      set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
      if {$offset > 1.0} {
        lappend problems [format "$name %.2f um off the middle" $offset]
      }
    }
  }
  dict for {side xs} $spans {
    set xs [lsort -integer $xs]
    if {[llength $xs] > 1} {
      set span [expr {double([lindex $xs end] - [lindex $xs 0]) / [$die dx]}]
      if {$span < 0.8} {
        lappend problems [format "$side pins span %.0f%% of the edge" [expr {100 * $span}]]
      }
    }
  }
  set north [llength [dict get $spans north]]
  set south [llength [dict get $spans south]]
  result pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "$north on the north edge, $south on the south edge, $center_pin in the middle"}]
}

# taps: every cell within reach of a tap in its own row
check taps {
  lassign [tap_distances $kit_tap_reach] cells worst far
  result taps [expr {[llength $far] == 0 && $tap_distance < $kit_tap_reach}] \
    [format "%d cells, farthest %.1f um from a tap in its row, reach %.0f um, %d beyond" \
      $cells $worst $kit_tap_reach [llength $far]]
}

# scan: chains from scan_in[c] to scan_out[c] through SI and QN, buffers
# allowed between flops, every scan flop in exactly one chain
check scan {
  set problems {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend problems "[$inst getName] ($master) is no scan flop"
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in "$scan_inputs\[$chain\]"
    set scan_out "$scan_outputs\[$chain\]"
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    while 1 {
      lassign [next_hop $net $scan_out] kind item
      if {$kind eq "port"} {
        break
      }
      if {$kind ne "flop"} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      set name [$item getName]
      if {[dict get $flops $name]} {
        lappend problems "$name twice in the chains"
        break
      }
      dict set flops $name 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set unchained [llength [lsearch -all [dict values $flops] 0]]
  if {$unchained} {
    lappend problems "$unchained scan flops in no chain"
  }
  set lengths_sorted [lsort -integer $lengths]
  if {[llength $lengths] == $scan_chains && [lindex $lengths_sorted end] - [lindex $lengths_sorted 0] > 1} {
    lappend problems "unbalanced chains $lengths"
  }
  result scan [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "$scan_chains chains of [join $lengths " and "] flops"}]
}

# layers: signals up to the limit, supply pins on the top supply layer, M7
# only as via landings (the grid's own patches for the minimum area)
set landing_size 0.5
check layers {
  set problems {}
  lassign [split $signal_layers -] low high
  if {[layer_number $high] > [layer_number [dict get $limits top_layer]]} {
    lappend problems "signal layers $signal_layers above [dict get $limits top_layer]"
  }
  if {$grid_pin_layer ne [dict get $limits top_supply_layer]} {
    lappend problems "supply pins on $grid_pin_layer, not [dict get $limits top_supply_layer]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
            lappend problems "$name pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $landing_layer
            && max([um [$box getDX]], [um [$box getDY]]) > $landing_size} {
          lappend problems [format "$name strap of %.2f x %.2f um on $landing_layer" [um [$box getDX]] [um [$box getDY]]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $high]} {
          lappend problems "[$net getName] routed above $high"
          break
        }
      }
    }
  }
  result layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : \
    "signals $signal_layers, supply pins $grid_pin_layer, $landing_layer only as via landings"}]
}

# SRAM supplies: each SRAM's VDD and VSS pins reach the straps by vias
check supplies {
  set problems {}
  foreach macro $macros {
    set keep [$macro getBBox]
    foreach name {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box xMin] < [$keep xMin] || [$box xMax] > [$keep xMax] \
              || [$box yMin] < [$keep yMin] || [$box yMax] > [$keep yMax]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq $sram_pin_layer} {
            incr vias
          }
        }
      }
      set iterm [$macro findITerm $name]
      if {$vias == 0 || $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
        lappend problems "[$macro getName]/$name not on the grid"
      }
    }
  }
  result supplies [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
    "[llength $macros] SRAMs with VDD and VSS on the grid"}]
}

finish
