set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
set workload $::env(POWER_WORKLOAD)
set stage $::env(POWER_STAGE)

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

# parasitics, the top's and one set for each slice copy
if {$::env(POWER_CLUSTER_SPEF) ne ""} {
  read_spef $::env(POWER_CLUSTER_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
  }
}

# func constraints, with the clocks propagated once there is a tree
set routed [expr {$stage eq "routed"}]
set ::clock_tree_built $routed
set ::env(SIGNOFF_MODE) func
read_sdc constraints/gba_cluster.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Activity of every net dumped below the bench's instance of the top. The
# simulator writes each net once, at the highest level that it reaches, and
# read_saif matches pins only, so each net's toggles are given to every pin
# on it here. Times are in ps, the kit's unit.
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

# the case under test, if any
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
  source $::env(POWER_CASE)
}

# share of pins with an activity of their own
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set annotated_share [expr {double($annotated) / max(1, $annotated + $unannotated)}]

# power by group
with_output_to_variable report {report_power -digits 4}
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
set cell_groups {Sequential Combinational Clock}
set standard_cell_mw [expr {[mw Total 3] - [mw Macro 3] - [mw Pad 3]}]
set leakage_mw 0.0
foreach group $cell_groups {
  set leakage_mw [expr {$leakage_mw + [mw $group 2]}]
}

set channel [open $::env(POWER_RESULT) w]
puts $channel "workload $workload"
puts $channel "stage $stage"
puts $channel "parasitics [expr {$::env(POWER_CLUSTER_SPEF) ne "" ? "read" : "none"}]"
puts $channel [format "duration_ns %.1f" [expr {$duration_ps / 1e3}]]
puts $channel "activity_nets $matched of $nets"
puts $channel [format "annotated_pct %.2f" [expr {100 * $annotated_share}]]
puts $channel [format "standard_cell_mw %.4f" $standard_cell_mw]
foreach group $cell_groups {
  puts $channel [format "%s_mw %.4f" [string tolower $group] [mw $group 3]]
}
puts $channel [format "standard_cell_leakage_mw %.4f" $leakage_mw]
puts $channel [format "macro_mw %.4f" [mw Macro 3]]
close $channel

# power of each cell, for the drop analysis of the whole cluster
# An SRAM also gives the share of cycles in which it is selected: the sum of
# its read and write enable duties, at most 1, since a read and a write may
# fall in the same cycle.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set channel [open $::env(POWER_INSTANCES).part w]
  puts $channel "instance\tmaster\twatts\tselected"
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set master [get_property $cell ref_name]
    set selected ""
    if {$master eq "fakeregfile_128x64"} {
      set selected 0.0
      foreach pin_name {ren_in wen_in} {
        set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
        set selected [expr {$selected + [lindex [get_property $pin activity] 1]}]
      }
      set selected [format %.6f [expr {min(1.0, $selected)}]]
    }
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    puts $channel [format "%s\t%s\t%.6e\t%s" [string map {\\ {}} [get_full_name $cell]] $master $watts $selected]
  }
  close $channel
  file rename -force $::env(POWER_INSTANCES).part $::env(POWER_INSTANCES)
}

puts [format "%s (%s): standard cells %.3f mW, of which leakage %.3f mW, SRAMs %.3f mW, %.1f%% of pins annotated" \
  $workload $stage $standard_cell_mw $leakage_mw [mw Macro 3] [expr {100 * $annotated_share}]]
