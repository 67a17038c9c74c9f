source flow/common/open.tcl
source scripts/bump_feed.tcl
source scripts/ir_common.tcl

set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
file mkdir $out

# power of every cell of the cluster, each slice copy with its own activity
set watts [read_cell_power $::env(IR_POWER)]

# the slice's grid and cells
set slice_vias [dict create]
set slice_wires {}
set slice_via_shapes {}
set slice_cells {}
set channel [open $::env(IR_SLICE_GRID)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die {lassign [lrange $fields 1 end] die_x1 die_y1 die_x2 die_y2 slice_dbu}
    viabox {dict lappend slice_vias [lindex $fields 1] [lrange $fields 2 end]}
    via {lappend slice_via_shapes [lrange $fields 1 end]}
    wire {lappend slice_wires [lrange $fields 1 end]}
    inst {lappend slice_cells [lrange $fields 1 end]}
    default {error "$::env(IR_SLICE_GRID): unknown line '$line'"}
  }
}
close $channel
if {$slice_dbu != $dbu} {
  error "the slice grid is in $slice_dbu units a micron, the top in $dbu"
}
if {![llength $slice_wires] || ![llength $slice_via_shapes] || ![llength $slice_cells]} {
  error "$::env(IR_SLICE_GRID) lacks wires, vias or cells"
}

# macros of the slice that the top doesn't read
foreach master_name [lsort -unique [lmap cell $slice_cells {lindex $cell 1}]] {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    read_lef $::env(PLATFORM_DIR)/lef/$master_name.lef
  }
}

# the top's M9 over each slice, which is drawn on the slice's M9 pins
set m9 [$tech findLayer M9]
set top_m9 [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        dict lappend top_m9 "$net_name [$wire xMin] [$wire xMax]" [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
proc covered_by_top {net x1 y1 x2 y2} {
  if {![dict exists $::top_m9 "$net $x1 $x2"]} {
    return 0
  }
  foreach span [dict get $::top_m9 "$net $x1 $x2"] {
    lassign $span low high
    if {$low <= $y1 && $y2 <= $high} {
      return 1
    }
  }
  return 0
}

# a slice's via in one orientation of the slice
proc slice_via {name orient} {
  set via_name "slice_${name}_$orient"
  set via [$::block findVia $via_name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $via_name]
  foreach box [dict get $::slice_vias $name] {
    lassign $box layer x1 y1 x2 y2
    if {$orient eq "MX"} {
      lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2
    }
    odb::dbBox_create $via [$::tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

# draw every slice copy's grid and cells in place of its abstract
# A slice stands upright (R0) or mirrored about its horizontal axis (MX).
set orient_under_mx {R0 MX MX R0 MY R180 R180 MY}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gba_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 8} {
  error "[llength $slices] gba_slice instances in the top, expected 8"
}
set m9_added 0
set m9_covered 0
foreach slice_name $slices {
  set inst [$block findInst $slice_name]
  set orient [$inst getOrient]
  lassign [$inst getLocation] left bottom
  set box [$inst getBBox]
  if {[$box xMax] - $left != $die_x2 - $die_x1 || [$box yMax] - $bottom != $die_y2 - $die_y1} {
    error "$slice_name is not the size of the slice's die"
  }
  if {$orient ni {R0 MX}} {
    error "$slice_name stands $orient; R0 and MX are drawn"
  }
  set prefix [string map {\\ {}} $slice_name]
  lappend slice_boxes [format "slice_box %s %.3f %.3f %.3f %.3f" $prefix \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set swires [dict create]
  foreach net_name {VDD VSS} {
    dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }

  foreach wire $slice_wires {
    lassign $wire net_name layer x1 y1 x2 y2 shape
    set x1 [expr {$left + $x1 - $die_x1}]
    set x2 [expr {$left + $x2 - $die_x1}]
    if {$orient eq "R0"} {
      lassign [list [expr {$bottom + $y1 - $die_y1}] [expr {$bottom + $y2 - $die_y1}]] y1 y2
    } else {
      lassign [list [expr {$bottom + $die_y2 - $y2}] [expr {$bottom + $die_y2 - $y1}]] y1 y2
    }
    if {$layer eq "M9" && [covered_by_top $net_name $x1 $y1 $x2 $y2]} {
      incr m9_covered
      continue
    }
    if {$layer eq "M9"} {
      incr m9_added
    }
    odb::dbSBox_create [dict get $swires $net_name] [$tech findLayer $layer] $x1 $y1 $x2 $y2 $shape
  }

  foreach via_shape $slice_via_shapes {
    lassign $via_shape net_name via_name x y shape
    set x [expr {$left + $x - $die_x1}]
    set y [expr {$orient eq "R0" ? $bottom + $y - $die_y1 : $bottom + $die_y2 - $y}]
    odb::dbSBox_create [dict get $swires $net_name] [slice_via $via_name $orient] $x $y $shape
  }

  foreach cell $slice_cells {
    lassign $cell name master_name cell_orient x y supplies
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    set copy [odb::dbInst_create $block $master "$prefix/$name"]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[string match {*R90*} $cell_orient] || [string match {*R270*} $cell_orient]} {
      lassign [list $height $width] width height
    }
    if {$orient eq "R0"} {
      $copy setOrient $cell_orient
      $copy setLocation [expr {$left + $x - $die_x1}] [expr {$bottom + $y - $die_y1}]
    } else {
      $copy setOrient [dict get $orient_under_mx $cell_orient]
      $copy setLocation [expr {$left + $x - $die_x1}] [expr {$bottom + $die_y2 - $y - $height}]
    }
    $copy setPlacementStatus FIRM
    foreach pin_net [split $supplies ,] {
      lassign [split $pin_net =] pin net_name
      [$copy findITerm $pin] connect [$block findNet $net_name]
    }
  }
  odb::dbInst_destroy $inst
}
puts "slices drawn: [llength $slices] copies of [llength $slice_wires] wires, [llength $slice_via_shapes] vias and [llength $slice_cells] cells"
puts "slice M9: $m9_covered shapes lie on the top's M9, $m9_added added"

# powers
# A cell that the power run doesn't know must carry no logic.
set drawn_mw 0.0
set unknown {}
set cells_without_power 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    set drawn_mw [expr {$drawn_mw + 1000.0 * $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $power}]
    dict unset watts $name
  } elseif {[without_logic [$inst getMaster]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr cells_without_power
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] cells with logic have no power: [lrange $unknown 0 4]"
}
if {[dict size $watts]} {
  error "[dict size $watts] cells of the power run are not in the layout: [lrange [dict keys $watts] 0 4]"
}

set resistances [set_grid_resistances]

# feed
set contact_um $::env(IR_CONTACT_UM)
set pads [bump_pads $::env(IR_BUMPS) $::env(IR_PAD_UM) $contact_um [dict create VDD $supply VSS 0.0]]
if {[info exists ::env(IR_EXTRA)] && $::env(IR_EXTRA) ne ""} {
  source $::env(IR_EXTRA)
}

foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set count [write_bump_sources $pads $net $volts $out/$net.sources.csv]
  puts "$net: $count bumps"
  solve_grid $net -vsrc $out/$net.sources.csv -voltage_file $out/$net.voltage.csv
}

set channel [open $out/ir_cluster.setup w]
puts $channel "scale $scale"
puts $channel "supply $supply"
puts $channel [format "drawn_mw %.4f" $drawn_mw]
puts $channel "cells_without_power $cells_without_power"
puts $channel "slices [llength $slices]"
puts $channel "slice_m9 $m9_covered on the top's straps, $m9_added added"
puts $channel "pads $::env(IR_PAD_UM) um square, fed over its central square of $contact_um um"
puts $channel "resistances $resistances"
set die [$block getDieArea]
puts $channel [format "die_um %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $channel [join $slice_boxes \n]
close $channel
