set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
set level $::env(SLACK_LEVEL)
set out $::env(SLACK_OUT)
file mkdir $out
set started [clock milliseconds]

# libraries at SS
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [kit_library $group $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "gba_cluster"} {
  read_liberty $::env(SLACK_SLICE_LIB)
}
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)

# joined gate inputs one by one and output budgets from their reference pin's
# arrival, as sign-off reads them
if {![info exists ::env(TIMER_SETTINGS)]} {
  error "TIMER_SETTINGS names no timer settings"
}
source $::env(TIMER_SETTINGS)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source flow/common/port_budgets.tcl
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
outputs_at_reference_arrival

set base_setup [worst_slack -max]
set base_slew [sta::max_slew_violation_count]
set base_capacitance [sta::max_capacitance_violation_count]
puts [format "%s: worst setup %.3f ps, %d slew and %d capacitance violations" $level $base_setup $base_slew $base_capacitance]

# The flow's dont_use list, which no swap may bring in. Hold buffers are
# left as the hold passes placed them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* SDF* ICG*}
proc usable {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

proc drive_of {master} {
  if {![regexp {x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> drive]} {
    return ""
  }
  return $drive
}

proc vt_of {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix
  return $suffix
}

# smaller drives of the same function and threshold, smallest first
set smaller_cache [dict create]
proc smaller_drives {library_cell} {
  set master [get_name $library_cell]
  if {[dict exists $::smaller_cache $master]} {
    return [dict get $::smaller_cache $master]
  }
  set drive [drive_of $master]
  set area [get_property $library_cell area]
  set found {}
  if {$drive ne ""} {
    foreach other [sta::find_equiv_cells $library_cell] {
      set name [get_name $other]
      set other_drive [drive_of $name]
      if {$name eq $master || $other_drive eq "" || [vt_of $name] ne [vt_of $master] || ![usable $name]} {
        continue
      }
      set other_area [get_property $other area]
      if {$other_area < $area && $other_drive <= $drive} {
        lappend found [list $name $other_area]
      }
    }
  }
  set found [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
  dict set ::smaller_cache $master $found
  return $found
}

proc rvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# worst setup slack over the named pins, or none when no path is timed
proc worst_over {pin_names} {
  set worst ""
  foreach name $pin_names {
    set slack [get_property [sta::find_pin $name] slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc ps {value} {
  expr {$value eq "" ? "none" : [format %.3f $value]}
}

# groups, the clock network as in the power census
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set physical [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr physical [$master getType]
    continue
  }
  lappend cells [sta::db_to_sta_inst $inst]
}

set census [open $out/$level.cells.tsv w]
puts $census "instance\tmaster\tthreshold\tgroup\tslack_ps"
set studied {}
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set library_cell [get_property $cell liberty_cell]
  set threshold [dict get {R RVT L LVT SL SLVT} [vt_of $master]]
  if {[get_property $library_cell is_clock_gate] || [drives_clock $cell]} {
    set group clock
  } elseif {[string match HB* $master] || [regexp {^hold\d+$} $name]} {
    set group hold
  } elseif {[get_property $library_cell is_sequential]} {
    set group register
  } else {
    set group combinational
  }

  set own [lmap pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      continue
    }
    get_full_name $pin
  }]
  set slack [worst_over $own]
  puts $census [format "%s\t%s\t%s\t%s\t%s" $name $master $threshold $group [ps $slack]]
  if {$group in {register combinational}} {
    lappend studied [list $cell $name $master $group $slack $own]
  }
}
close $census

# Pins beside a cell whose slack a swap of it can move: the drivers of its
# inputs, through their load, and the outputs of the cells that it drives,
# through its slew, since a cell's output slew is the worst over its inputs.
# A register's clock pin load moves the clock arrival of the registers that
# share its clock net, so their pins are added.
proc pins_beside {cell group} {
  set names {}
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set direction [get_property $pin direction]
    if {[sta::is_clock $pin]} {
      if {$group ne "register" || $direction ne "input"} {
        continue
      }
      foreach load [sta::net_load_pins $net] {
        foreach other [get_pins -of_objects [get_cells -of_objects $load]] {
          if {![sta::is_clock $other]} {
            lappend names [get_full_name $other]
          }
        }
      }
    } elseif {$direction eq "input"} {
      foreach driver [sta::net_driver_pins $net] {
        if {![sta::is_clock $driver]} {
          lappend names [get_full_name $driver]
        }
      }
    } else {
      foreach load [sta::net_load_pins $net] {
        if {[$load is_top_level_port]} {
          continue
        }
        foreach other [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          lappend names [get_full_name $other]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# one swap, timed and undone
proc try_swap {cell master candidate own others} {
  replace_cell $cell $candidate
  set through [worst_over $own]
  set beside [worst_over $others]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  replace_cell $cell $master
  return [list $through $beside $slew $capacitance]
}

# Only the first SLACK_FIRST cells are studied when it is set, and only the
# cells with more than SLACK_FLOOR ps when that is set.
set first [expr {[info exists ::env(SLACK_FIRST)] ? $::env(SLACK_FIRST) : [llength $studied]}]
set floor [expr {[info exists ::env(SLACK_FLOOR)] ? $::env(SLACK_FLOOR) : ""}]
set swaps [open $out/$level.swaps.tsv w]
puts $swaps "instance\tmaster\tcandidate\tkind\tslack_ps\tthrough_ps\tbeside_ps\tslew_violations\tcapacitance_violations"
set swap_started [clock milliseconds]
set tried 0
set skipped 0
set index 0
set alone [dict create]
foreach entry $studied {
  lassign $entry cell name master group slack own
  if {[incr index] > $first} {
    break
  }
  if {$floor ne "" && $slack ne "" && $slack <= $floor} {
    incr skipped
    continue
  }
  set beside [pins_beside $cell $group]
  set candidates {}
  if {$group eq "combinational"} {
    foreach smaller [smaller_drives [get_property $cell liberty_cell]] {
      lappend candidates [list $smaller downsize]
    }
  }
  set twin [rvt_twin $master]
  if {$twin ne ""} {
    lappend candidates [list $twin rvt]
  }
  set results {}
  foreach candidate $candidates {
    lassign $candidate target kind
    set result [try_swap $cell $master $target $own $beside]
    lassign $result through around slew capacitance
    puts $swaps [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%d\t%d" $name $master $target $kind [ps $slack] [ps $through] \
      [ps $around] $slew $capacitance]
    lappend results [list $target $kind {*}$result]
    incr tried
  }
  if {[llength $results]} {
    dict set alone $name [list $cell $master $slack $beside $own $results]
  }
}
close $swaps
set swap_seconds [expr {([clock milliseconds] - $swap_started) / 1e3}]
puts [format "%s: %d swaps of %d cells in %.1f s, %d cells at or under the floor" $level $tried \
  [expr {min($first, [llength $studied])}] $swap_seconds $skipped]

proc passes {through around slew capacitance margin} {
  foreach value [list $through $around] {
    if {$value ne "" && $value < $margin} {
      return 0
    }
  }
  expr {$slew <= $::base_slew && $capacitance <= $::base_capacitance}
}

# Swaps that each keep the margin alone can still take it twice over on one
# path. The sets are built instead one swap at a time on top of those kept,
# cells of most slack first, each cell at its smallest drive that keeps the
# margin, else at its RVT twin.
proc build_set {margin kinds} {
  set order [lsort -real -decreasing -index 1 [lmap {name record} $::alone {
    list $name [expr {[lindex $record 2] eq "" ? 1e9 : [lindex $record 2]}]
  }]]
  set kept [dict create]
  foreach item $order {
    set name [lindex $item 0]
    lassign [dict get $::alone $name] cell master slack beside own results
    foreach result $results {
      lassign $result target kind through around slew capacitance
      if {$kind ni $kinds || ![passes $through $around $slew $capacitance $margin]} {
        continue
      }
      replace_cell $cell $target
      if {[passes [worst_over $own] [worst_over $beside] [sta::max_slew_violation_count] \
             [sta::max_capacitance_violation_count] $margin]} {
        dict set kept $name [list $cell $master $target $kind]
        break
      }
      replace_cell $cell $master
    }
  }
  return $kept
}

# A slew change reaches past the cells beside, so a set can still leave a
# path short of the margin. The swap kept last on that path, or on a cell that
# drives one of its cells, is then undone, until no path is short.
proc trim_set {kept margin} {
  set rank [dict create]
  foreach name [dict keys $kept] {
    dict set rank $name [dict size $rank]
  }
  set undone 0
  while {[worst_slack -max] < $margin} {
    set path [lindex [find_timing_paths -path_delay max] 0]
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set near [list [get_full_name $cell]]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {[llength $net] == 1} {
          foreach driver [sta::net_driver_pins $net] {
            if {![$driver is_top_level_port]} {
              lappend near [get_full_name [get_cells -of_objects $driver]]
            }
          }
        }
      }
      foreach name $near {
        if {[dict exists $kept $name] && ($last eq "" || [dict get $rank $name] > [dict get $rank $last])} {
          set last $name
        }
      }
    }
    if {$last eq ""} {
      break
    }
    lassign [dict get $kept $last] cell master
    replace_cell $cell $master
    dict unset kept $last
    incr undone
  }
  return [list $kept $undone]
}

# every swap that keeps the margin alone, made at once
proc alone_set {margin kinds} {
  set kept [dict create]
  dict for {name record} $::alone {
    lassign $record cell master slack beside own results
    foreach result $results {
      lassign $result target kind through around slew capacitance
      if {$kind in $kinds && [passes $through $around $slew $capacitance $margin]} {
        replace_cell $cell $target
        dict set kept $name [list $cell $master $target $kind]
        break
      }
    }
  }
  return [list $kept 0]
}

set together [open $out/$level.together.tsv w]
puts $together [join {set margin_ps cells downsized rvt undone worst_setup_ps worst_hold_ps slew_violations
  capacitance_violations seconds} \t]
foreach {set_name margin kinds} {rvt_alone_10 10 rvt rvt_10 10 rvt rvt_15 15 rvt downsize_10 10 downsize
                                 both_10 10 {downsize rvt}} {
  set set_started [clock milliseconds]
  if {[string match *_alone_* $set_name]} {
    lassign [alone_set $margin $kinds] kept undone
  } else {
    lassign [trim_set [build_set $margin $kinds] $margin] kept undone
  }
  set counts {downsize 0 rvt 0}
  set list [open $out/$level.$set_name.swaps.tsv w]
  puts $list "level\tinstance\tmaster"
  dict for {name choice} $kept {
    lassign $choice cell master target kind
    dict incr counts $kind
    puts $list "$level\t$name\t$target"
  }
  close $list
  puts $together [format "%s\t%d\t%d\t%d\t%d\t%d\t%.3f\t%.3f\t%d\t%d\t%.1f" $set_name $margin [dict size $kept] \
    [dict get $counts downsize] [dict get $counts rvt] $undone [worst_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {([clock milliseconds] - $set_started) / 1e3}]]
  dict for {name choice} $kept {
    replace_cell [lindex $choice 0] [lindex $choice 1]
  }
}
close $together
if {abs([worst_slack -max] - $base_setup) > 1e-3} {
  error "the swaps were not all undone: worst setup [worst_slack -max] ps against $base_setup ps"
}

set channel [open $out/$level.summary.txt w]
puts $channel "level $level"
puts $channel [format "worst_setup_ps %.3f" $base_setup]
puts $channel "slew_violations $base_slew"
puts $channel "capacitance_violations $base_capacitance"
puts $channel "cells [llength $cells]"
puts $channel "studied [expr {min($first, [llength $studied])}] of [llength $studied]"
puts $channel "floor_ps [expr {$floor eq "" ? "none" : $floor}]"
puts $channel "skipped $skipped"
puts $channel "swaps $tried"
puts $channel [format "swap_seconds %.1f" $swap_seconds]
puts $channel "threads [sta::thread_count]"
dict for {type count} $physical {
  puts $channel "physical $type $count"
}
puts $channel [format "seconds %.1f" [expr {([clock milliseconds] - $started) / 1e3}]]
close $channel
