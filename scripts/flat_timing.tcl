set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl

# one mode and one corner a session, since several corners in one session mix
# their clock latencies
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stage $::env(FLAT_STAGE)
set out $::env(FLAT_OUT)
file mkdir $out
set name ${mode}_$corner

# libraries of the corner, clock gates as sign-off times them
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [kit_library $group $vt $corner]
  }
  read_sequential_library $vt $corner $out/liberty
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# both levels, the slices as modules of the top
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design gba_cluster

# parasitics, the top's and one set for each slice copy
proc corner_file {pattern} {
  string map [list @CORNER@ $::corner] $pattern
}
read_spef [corner_file $::env(FLAT_CLUSTER_SPEF)]
set slices [get_cells -filter "ref_name == gba_slice" *]
if {![llength $slices]} {
  error "no gba_slice instance in the top netlist"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] [corner_file $::env(FLAT_SLICE_SPEF)]
}

# the top's constraints
# Once the levels have clock trees, the port budgets follow the tree and the
# clocks are propagated. Placed netlists are timed with ideal clocks.
set routed [expr {$stage ne "placed"}]
set ::clock_tree_built $routed
set ::env(SIGNOFF_MODE) $mode

# Once routed, the timer takes a gate's joined inputs one by one and output
# budgets count from their reference pin's arrival, as sign-off reads them
# and the routed stages time them.
if {$routed} {
  if {![info exists ::env(TIMER_SETTINGS)]} {
    error "TIMER_SETTINGS names no timer settings"
  }
  source $::env(TIMER_SETTINGS)
  source flow/common/port_budgets.tcl
}
read_sdc constraints/gba_cluster.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  outputs_at_reference_arrival
}
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  source $::env(FLAT_EXTRA)
}

# nets without parasitics
# Constant nets, unloaded outputs and, before the clock tree, ideal clock nets
# may lack them. Any other such driver means that a SPEF does not fit its
# netlist.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set unannotated {}
set missing {}
foreach line [split $listing "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    dict incr unannotated unknown
    lappend missing $pin_name
    continue
  }
  set nets [get_nets -quiet -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict incr unannotated constant
  } elseif {$loads == 0} {
    dict incr unannotated unloaded
  } elseif {[sta::is_clock $pin] && !$routed} {
    dict incr unannotated ideal_clock
  } else {
    dict incr unannotated data
    lappend missing $pin_name
  }
}

# clocked registers
# A clock pin counts as clocked only when both edges of a clock arrive at it,
# since a clock gate can pass one edge and lose the other (OpenSTA on the kit's
# Liberty in shift).
proc clocked {pin} {
  if {![llength [get_property $pin clocks]]} {
    return 0
  }
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      return 0
    }
  }
  return 1
}
set clock_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocked_pin [clocked $pin]
  dict set clock_pins [get_full_name $pin] $clocked_pin
  if {!$clocked_pin} {
    lappend unclocked [get_full_name $pin]
  }
}

# registers behind a clock gate
# Each gate's output is followed through the buffers, inverters and further
# gates of its tree, across the slice boundary.
set gated 0
set gated_clocked 0
set pending [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1" *] -filter "direction == output"]
set seen_nets {}
while {[llength $pending]} {
  set pending [lassign $pending driver]
  set net [get_nets -of_objects $driver]
  if {[dict exists $seen_nets [get_full_name $net]]} {
    continue
  }
  dict set seen_nets [get_full_name $net] 1
  set loads [$net connected_pin_iterator]
  while {[$loads has_next]} {
    set pin [$loads next]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[dict exists $clock_pins $pin_name]} {
      incr gated
      incr gated_clocked [dict get $clock_pins $pin_name]
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  $loads finish
}

# worst slack by part of the hierarchy
# A path lies in the top, inside one slice, or crosses a slice boundary. The
# worst of each part is taken from the worst path to every endpoint.
proc level_of {pin} {
  if {[regexp {^(g_slice\[\d+\]\.u_slice)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}
proc part_of {path} {
  set from [level_of [get_property $path startpoint]]
  set to [level_of [get_property $path endpoint]]
  if {$from ne $to} {
    return crossing
  }
  expr {$to eq "top" ? "top" : "slice"}
}
set path_limit 20000
set parts {}
foreach check {setup hold} delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  foreach path $paths {
    set part [part_of $path]
    if {![dict exists $parts $check $part]} {
      dict set parts $check $part [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  dict set parts $check count [llength $paths]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# report
set report [open $out/$name.rpt w]
puts $report "flat timing of gba_cluster with [llength $slices] slices, mode $mode, corner $corner, $stage netlists"
puts $report "slice: $::env(FLAT_SLICE_NETLIST) [corner_file $::env(FLAT_SLICE_SPEF)]"
puts $report "top: $::env(FLAT_CLUSTER_NETLIST) [corner_file $::env(FLAT_CLUSTER_SPEF)]"
puts $report "clocks: [expr {$routed ? {propagated} : {ideal}}]"
puts $report "drivers without parasitics: $unannotated"
foreach pin_name [lrange $missing 0 19] {
  puts $report "  $pin_name"
}
puts $report "registers: [dict size $clock_pins], unclocked [llength $unclocked], behind a clock gate $gated, of which clocked $gated_clocked"
foreach pin_name [lrange $unclocked 0 19] {
  puts $report "  $pin_name"
}
puts $report ""
puts $report [format "%-6s %-9s %12s  %s" check part "slack (ps)" endpoint]
foreach check {setup hold} {
  foreach part {top slice crossing} {
    if {[dict exists $parts $check $part]} {
      lassign [dict get $parts $check $part] slack endpoint
      puts $report [format "%-6s %-9s %12.1f  %s" $check $part $slack $endpoint]
    } else {
      puts $report [format "%-6s %-9s %12s  none among the %d worst endpoints" $check $part - \
        [dict get $parts $check count]]
    }
  }
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $out/$name.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/$name.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 \
  >> $out/$name.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 \
  >> $out/$name.rpt

# one line for the verdict
set data_missing [expr {[dict exists $unannotated data] ? [dict get $unannotated data] : 0}]
incr data_missing [expr {[dict exists $unannotated unknown] ? [dict get $unannotated unknown] : 0}]
set result [open $out/$name.result w]
puts $result [format "mode %s corner %s stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unannotated %d registers %d unclocked %d gated %d gated_clocked %d" \
  $mode $corner $stage $setup_wns $setup_tns $hold_wns $hold_tns $data_missing [dict size $clock_pins] [llength $unclocked] $gated $gated_clocked]
close $result
