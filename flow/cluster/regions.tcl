set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
lassign [spine_bounds] spine_bottom spine_top
set spine_lower [expr {$spine_bottom + $slice_halo}]
set spine_upper [expr {$spine_top - $slice_halo}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set west_end [expr {$core_left + $west_width}]
set east_end [expr {$core_right - $east_width}]

# Each unit is held in its part of the spine by an inclusive region, so other
# cells, buffers among them, may still share the area. The database keeps the
# backslashes of escaped netlist names, which are dropped before matching.
proc make_region {name area patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $area {dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
  set members 0
  foreach inst [$::block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "region $name: no cell matches $patterns"
  }
  puts [format "region %-8s %5d cells in %.1f %.1f %.1f %.1f um" $name $members {*}$area]
}

# under each slice's output edge, in its row's half of the spine
foreach inst [slice_instances] index {0 1 2 3 4 5 6 7} {
  set left [expr {max([microns [[$inst getBBox] xMin]], $west_end)}]
  set right [expr {min([microns [[$inst getBBox] xMax]], $east_end)}]
  if {$index < 4} {
    set area [list $left $spine_middle $right $spine_upper]
  } else {
    set area [list $left $spine_lower $right $spine_middle]
  }
  set fields [list %i $index %s [expr {$index / 4}] %k [expr {$index % 4}]]
  make_region slice_$index $area [lmap pattern $column_groups {string map $fields $pattern}]
}

# gate bank, apb, bridge, registers and reset at the west end, stream outputs
# at the east end
make_region west [list $core_left $spine_lower $west_end $spine_upper] $west_groups
make_region east_0 [list $east_end $spine_middle $core_right $spine_upper] [lrange $east_groups 0 0]
make_region east_1 [list $east_end $spine_lower $core_right $spine_middle] [lrange $east_groups 1 1]
