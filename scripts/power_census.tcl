set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
set workload $::env(POWER_WORKLOAD)

# libraries at SS
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [kit_library $group $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# both levels, the slices as modules of the top
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_CLUSTER_NETLIST)
link_design gba_cluster
set slices [get_cells -filter "ref_name == gba_slice" *]
if {[llength $slices] != 8} {
  error "[llength $slices] gba_slice instances in the top netlist, expected 8"
}

read_spef $::env(POWER_CLUSTER_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/gba_cluster.sdc
set_propagated_clock [all_clocks]

# activity, as in the power check
proc unit_ps {number unit} {
  expr {$number * [dict get {fs 1e-3 ps 1.0 ns 1e3 us 1e6} $unit]}
}

proc design_net {path name} {
  set name [string map {\\. .} $name]
  set prefix [expr {[llength $path] ? "[join $path /]/" : ""}]
  set net [get_nets -quiet $prefix$name]
  if {[llength $net] == 0} {
    set net [get_nets -quiet $prefix[string map {\\ {}} $name]]
  }
  return $net
}

set scope [split $::env(POWER_SCOPE) .]
set channel [open $::env(POWER_ACTIVITY)]
set scopes {}
set in_nets 0
set tick_ps 1.0
set duration_ps 0.0
set nets 0
set matched 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
    if {[lrange $scopes 0 [llength $scope]-1] ne $scope} {
      continue
    }
    incr nets
    set net [design_net [lrange $scopes [llength $scope] end] $name]
    if {[llength $net] != 1} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} {
      continue
    }
    incr matched
    set_power_activity -pins [lmap pin $pins {get_full_name $pin}] \
      -density [expr {$toggles / $duration_ps}] -duty [expr {$high * $tick_ps / $duration_ps}]
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend scopes [string map {\\. .} $name]
  } elseif {$line eq "(NET"} {
    set in_nets 1
  } elseif {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set scopes [lrange $scopes 0 end-1]
    }
  } elseif {[regexp {^\(TIMESCALE (\d+) (\w+)\)$} $line -> number unit]} {
    set tick_ps [unit_ps $number $unit]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> ticks]} {
    set duration_ps [expr {$ticks * $tick_ps}]
  }
}
close $channel
if {$duration_ps <= 0} {
  error "no duration in $::env(POWER_ACTIVITY)"
}
if {$matched == 0} {
  error "no net of $::env(POWER_ACTIVITY) matched the netlists under $::env(POWER_SCOPE)"
}

# Cell swaps under study, one line each of level, instance and master. A
# slice's instance is swapped in all eight copies.
set swapped 0
if {[info exists ::env(POWER_SWAPS)] && $::env(POWER_SWAPS) ne ""} {
  set channel [open $::env(POWER_SWAPS)]
  gets $channel header
  if {$header ne "level\tinstance\tmaster"} {
    error "$::env(POWER_SWAPS) does not start with the header level, instance, master"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] level instance master
    if {$level eq "gba_slice"} {
      set names [lmap slice $slices {string cat [get_full_name $slice] / $instance}]
    } elseif {$level eq "gba_cluster"} {
      set names [list $instance]
    } else {
      error "$::env(POWER_SWAPS): no level in '$line'"
    }
    foreach name $names {
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        error "$::env(POWER_SWAPS): no cell $name"
      }
      replace_cell $cell $master
      incr swapped
    }
  }
  close $channel
}

# power by group, as the power check reports it
with_output_to_variable report {report_power -digits 8}
set channel [open $::env(POWER_REPORT) w]
puts $channel $report
close $channel
set groups [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "no $group row in the power report"
  }
}
proc mw {group index} {
  expr {1e3 * [lindex [dict get $::groups $group] $index]}
}

# levels and units by name
# A slice copy's cells are named below g_slice[N].u_slice. A cell's unit is
# the first part of its flattened name where that name has more than one.
proc level_of {name} {
  if {[regexp {^(g_slice\[\d+\]\.u_slice)/(.*)$} $name -> copy local]} {
    return [list gba_slice $copy $local]
  }
  return [list gba_cluster "" $name]
}

proc named_unit {name} {
  lassign [level_of $name] level copy local
  if {[regexp {^([^./]+)\.} $local -> unit]} {
    return $unit
  }
  return ""
}

# Unnamed cells (synthesis numbers, buffers and repairs of the flow) take the
# unit that most of their nearest named loads have, and at the top a slice
# pin counts as that slice. Loads in another level are not followed.
set walk_depth 12
proc pin_level {pin} {
  lindex [level_of [get_full_name $pin]] 0
}

proc nearest_units {cell side} {
  set level [lindex [level_of [get_full_name $cell]] 0]
  set seen [dict create [get_full_name $cell] 1]
  set frontier [list $cell]
  set own [expr {$side eq "load" ? "output" : "input"}]
  set far [expr {$side eq "load" ? "input" : "output"}]
  for {set depth 0} {$depth < $::walk_depth && [llength $frontier]} {incr depth} {
    set votes [dict create]
    set next {}
    foreach member $frontier {
      foreach pin [get_pins -of_objects $member -filter "direction == $own"] {
        if {$side eq "driver" && [sta::is_clock $pin]} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
          continue
        }
        foreach other [get_pins -of_objects $net] {
          if {[get_property $other is_hierarchical]} {
            set other_name [get_full_name $other]
            if {$level eq "gba_cluster" && [get_property $other direction] eq $far
                && [regexp {^(g_slice\[\d+\])\.u_slice/} $other_name -> slice]} {
              dict incr votes $slice
            }
            continue
          }
          if {[get_property $other direction] ne $far || [pin_level $other] ne $level} {
            continue
          }
          set neighbor [get_cells -of_objects $other]
          set name [get_full_name $neighbor]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          set unit [named_unit $name]
          if {$unit ne ""} {
            dict incr votes $unit
          } else {
            lappend next $neighbor
          }
        }
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
      return [lindex $ranked 0]
    }
    set frontier $next
  }
  return ""
}

# groups of the census
# The clock network is every clock gate, and every buffer or inverter whose
# output carries a clock. A register's clock pin is part of the register.
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set census [open $::env(POWER_CENSUS).part w]
puts $census "instance\tmaster\tthreshold\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tlevel\tunit_from\tarea_um2"
set counted [dict create]
set clock_masters [dict create]
set areas [dict create]
set sums {0.0 0.0 0.0 0.0}
set scene [sta::cmd_scene]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell eq ""} {
    error "$name is a $master, of no library cell"
  }
  if {![dict exists $areas $master]} {
    dict set areas $master [get_property $library_cell area]
  }

  if {[get_property $library_cell is_macro] || [get_property $library_cell is_memory]} {
    set threshold MACRO
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    set threshold [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    error "$name is a $master, of no threshold"
  }

  if {$threshold eq "MACRO"} {
    set group macro
  } elseif {[llength [get_pins -of_objects $cell -filter "direction == output"]] == 0} {
    set group physical
  } elseif {[get_property $library_cell is_clock_gate]} {
    set group clock
  } elseif {[drives_clock $cell]} {
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      error "$name ($master) drives a clock and is neither a buffer nor an inverter"
    }
    set group clock
  } elseif {[get_property $library_cell is_sequential]} {
    set group register
  } else {
    set group combinational
  }
  if {$group eq "clock"} {
    dict incr clock_masters $master
  }

  lassign [level_of $name] level copy local
  set unit [named_unit $name]
  set unit_from name
  if {$unit eq ""} {
    set unit [nearest_units $cell load]
    set unit_from load
  }
  if {$unit eq ""} {
    set unit [nearest_units $cell driver]
    set unit_from driver
  }
  if {$unit eq ""} {
    set unit [expr {$level eq "gba_slice" ? "(slice glue)" : "(top glue)"}]
    set unit_from glue
  }
  dict incr counted $level,$unit_from

  set power [sta::instance_power $cell $scene]
  if {$group ne "macro"} {
    set sums [lmap sum $sums part $power {expr {$sum + $part}}]
  }
  puts $census [format "%s\t%s\t%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%s\t%s\t%.6f" $name $master $threshold \
    $group $unit {*}$power $level $unit_from [dict get $areas $master]]
}
close $census
file rename -force $::env(POWER_CENSUS).part $::env(POWER_CENSUS)

# totals of the report beside the census sums
set channel [open $::env(POWER_RESULT) w]
puts $channel "workload $workload"
puts $channel [format "duration_ns %.1f" [expr {$duration_ps / 1e3}]]
puts $channel "activity_nets $matched of $nets"
puts $channel "swapped_cells $swapped"
puts $channel [format "standard_cell_mw %.6f" [expr {[mw Total 3] - [mw Macro 3] - [mw Pad 3]}]]
foreach group {Sequential Combinational Clock Macro} {
  puts $channel [format "%s_mw %.6f" [string tolower $group] [mw $group 3]]
}
puts $channel [format "standard_cell_leakage_mw %.6f" [expr {[mw Sequential 2] + [mw Combinational 2] + [mw Clock 2]}]]
puts $channel [format "census_standard_cell_mw %.6f" [expr {1e3 * [lindex $sums 3]}]]
puts $channel [format "census_leakage_mw %.6f" [expr {1e3 * [lindex $sums 2]}]]
dict for {key count} $counted {
  lassign [split $key ,] level from
  puts $channel "unit_from $level $from $count"
}
dict for {master count} $clock_masters {
  puts $channel "clock_master $master $count"
}
close $channel

puts [format "%s: standard cells %.4f mW by the report, %.4f mW by the census, %d cells swapped" $workload \
  [expr {[mw Total 3] - [mw Macro 3] - [mw Pad 3]}] [expr {1e3 * [lindex $sums 3]}] $swapped]
