# specification's figures
set spec_slvt_share 0.32
set spec_start_utilization 0.53

set platform $::env(PLATFORM_DIR)
set level $::env(CELL_MIX_LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "gba_cluster"} {
  read_lef $::env(CELL_MIX_SLICE_LEF)
}
read_def $::env(CELL_MIX_DEF)
set block [ord::get_db_block]

if {[info exists ::env(CELL_MIX_CASE)] && $::env(CELL_MIX_CASE) ne ""} {
  source $::env(CELL_MIX_CASE)
}

proc um2 {width height} {
  set dbu [$::block getDbUnitsPerMicron]
  expr {double($width) * $height / $dbu / $dbu}
}

# Cells are the standard cells with a function: fill, decap and tap cells
# are left out of the counts, taps are kept in the utilization.
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    set cell_area [expr {$cell_area + $area}]
  } else {
    error "[$inst getName] is a [$master getName], of no threshold"
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set free_fill [expr {($cell_area + $tap_area) / max(1e-9, $core_area - $macro_area)}]

set channel [open $::env(CELL_MIX_RESULT) w]
puts $channel "level $level"
foreach vt {R L SL} {
  puts $channel "cells_$vt [dict get $counts $vt]"
}
puts $channel [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $channel

set failures 0
proc share {slvt total} {
  expr {$total ? double($slvt) / $total : 0.0}
}
proc judge {name slvt total} {
  global failures spec_slvt_share
  set value [share $slvt $total]
  set ok [expr {$total > 0 && $value <= $spec_slvt_share}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s: %d of %d cells SLVT, %.1f%% (limit %.0f%%)" [expr {$ok ? "PASS" : "FAIL"}] $name \
    $slvt $total [expr {100 * $value}] [expr {100 * $spec_slvt_share}]]
}

puts [format "%s: %d cells, RVT %d, LVT %d, SLVT %d; %d macros" $level $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $macros]
judge ${level}_slvt_share [dict get $counts SL] $cells

if {$level eq "gba_slice"} {
  puts [format "REPORT %s_utilization: %.1f%% of the core (cells, taps and SRAMs), starting target %.0f%%" \
    $level [expr {100 * $utilization}] [expr {100 * $spec_start_utilization}]]
} else {
  puts [format "REPORT %s_utilization: %.1f%% of the core (cells, taps and slices); cells and taps fill %.1f%% of the core outside the slices, against the slice's starting target of %.0f%%" \
    $level [expr {100 * $utilization}] [expr {100 * $free_fill}] [expr {100 * $spec_start_utilization}]]

  # the whole cluster, each slice copy counted with the slice's own cells
  set slice_counts [dict create]
  set channel [open $::env(CELL_MIX_SLICE_RESULT)]
  while {[gets $channel line] >= 0} {
    lassign $line key value
    dict set slice_counts $key $value
  }
  close $channel
  set slice_cells [expr {[dict get $slice_counts cells_R] + [dict get $slice_counts cells_L] + [dict get $slice_counts cells_SL]}]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gba_slice"} {
      incr copies
    }
  }
  judge cluster_slvt_share [expr {$copies * [dict get $slice_counts cells_SL] + [dict get $counts SL]}] \
    [expr {$copies * $slice_cells + $cells}]
}

exit [expr {$failures ? 1 : 0}]
