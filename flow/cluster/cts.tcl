source flow/common/open.tcl
source flow/cluster/query.tcl
source flow/cluster/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

source flow/cluster/corners.tcl
source flow/cluster/slice_budgets.tcl

set slices [slice_instances]
set gates [slice_gates]
set core_left [microns [[$block getCoreArea] xMin]]
lassign [spine_bounds] spine_bottom spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set port_y [microns [[[$block findBTerm clk] getBBox] yCenter]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# spine regions
# The regions hold each unit in its part of the spine during placement, but
# the legalizer keeps every other cell out of them, so that port, tie and
# repair buffers crowd into the channels beside the slices. Their work is
# done once the units are placed. Each register's region is kept for the
# clock taps, and the regions are dissolved.
set sink_regions {}
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    dict set sink_regions $inst [$region getName]
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

source flow/cluster/channels.tcl
close_channels

# gate bank
# One column beside the clk port, the upper row's gates above the port and
# the lower row's below, each with its enable register beside it.
set bank_x [expr {$core_left + $gate_bank_x}]
set enable_registers {}
foreach gate $gates index {0 1 2 3 4 5 6 7} {
  set step [expr {$index % 4 + 1}]
  set y [expr {$index < 4 ? $port_y + $step * $row_height : $port_y - ($step + 1) * $row_height}]
  $gate setLocation [dbu $bank_x] [dbu $y]
  $gate setPlacementStatus PLACED
  set register [[net_driver [[$gate findITerm ENA] getNet]] getInst]
  while {[string match {INV*} [[$register getMaster] getName]] || [string match {BUF*} [[$register getMaster] getName]]} {
    set register [[net_driver [[clock_input $register] getNet]] getInst]
  }
  if {![string match SDF* [[$register getMaster] getName]]} {
    error "[$gate getName] takes its enable from [$register getName], not from a register"
  }
  $register setLocation [expr {[[$gate getBBox] xMax] + [dbu 0.5]}] [dbu $y]
  $register setPlacementStatus PLACED
  lappend enable_registers $register
}

# enable logic at the bank
# Each enable register takes its slice's wake and keep_closed, made from the
# idle controller's registers and the slice's pins under the slice, with the
# CTRL bit and the reset from the west end. Where synthesis shares that logic
# with the controller's own, the placer leaves it under the slice, and the
# west inputs run the width of the spine and back within a cycle. Each
# register therefore gets a copy of its own logic beside it, without the
# buffers, and the originals that are left with no load are removed. Every
# input then crosses the spine once, and repair buffers it after the tree.
proc cone_source {net cone} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver] || [$driver getInst] ni $cone
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[clock_input [$driver getInst]] getNet]
  }
}
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc copy_cone {register name} {
  set cone {}
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [regexp {^(SDF|ICG|TIE)} [[$cell getMaster] getName]] || $cell in $cone} {
      continue
    }
    lappend cone $cell
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }

  set box [$register getBBox]
  set copies {}
  foreach cell $cone {
    if {![string match BUF* [[$cell getMaster] getName]]} {
      set copy [odb::dbInst_create $::block [$cell getMaster] ${name}_[dict size $copies]]
      $copy setLocation [expr {[$box xMax] + [dbu 1.0]}] [$box yMin]
      $copy setPlacementStatus PLACED
      [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] \
        connect [odb::dbNet_create $::block ${name}_net_[dict size $copies]]
      dict set copies $cell $copy
    }
  }
  dict for {cell copy} $copies {
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [cone_source [$iterm getNet] $cone]
      set driver [net_driver $net]
      if {![string match *dbBTerm $driver] && [dict exists $copies [$driver getInst]]} {
        set net [output_net [dict get $copies [$driver getInst]]]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set data [$register findITerm D]
  set driver [net_driver [cone_source [$data getNet] $cone]]
  $data disconnect
  $data connect [output_net [dict get $copies [$driver getInst]]]

  set removed 0
  set left $cone
  while {1} {
    set dead [lmap cell $left {expr {[load_count [output_net $cell]] == 0 ? $cell : [continue]}}]
    if {![llength $dead]} {
      break
    }
    foreach cell $dead {
      set net [output_net $cell]
      odb::dbInst_destroy $cell
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
    set left [lmap cell $left {expr {$cell in $dead ? [continue] : $cell}}]
  }
  return [list [dict size $copies] $removed]
}
foreach register $enable_registers index {0 1 2 3 4 5 6 7} {
  lassign [copy_cone $register gate_bank_enable${index}] copied removed
  puts "enable $index: $copied gates copied beside the bank, $removed cells left with no load removed"
}

# clk sinks by spine region, the region's clock gates apart from its registers
set clk_net [[$block findBTerm clk] getNet]
set enable_pins {}
set sinks {}
set regions {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $gates} {
    continue
  }
  if {$inst in $enable_registers} {
    lappend enable_pins $iterm
    continue
  }
  if {![dict exists $sink_regions $inst]} {
    error "clock sink [$inst getName] lies in no spine region"
  }
  set region [dict get $sink_regions $inst]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "flops"}]
  dict lappend sinks $region $kind $iterm
  if {$region ni $regions} {
    lappend regions $region
  }
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

proc make_buffer {name master point} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# buffers in series at the given points, from a net; returns the last output
proc draw_chain {from_net name master points} {
  set net $from_net
  set step 0
  foreach point $points {
    set buffer [make_buffer ${name}_$step $master $point]
    [$buffer findITerm A] connect $net
    set net [clock_net ${name}_net_$step]
    [$buffer findITerm Y] connect $net
    incr step
  }
  return $net
}

# Points at even steps from a start to an end, east or west along a lane and
# then straight up or down; the last point is the end.
proc branch_points {start lane_y end} {
  lassign $start start_x start_y
  lassign $end end_x end_y
  set legs [list [expr {abs($lane_y - $start_y)}] [expr {abs($end_x - $start_x)}] [expr {abs($end_y - $lane_y)}]]
  set length [tcl::mathop::+ {*}$legs]
  set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set way [expr {$length * $step / $count}]
    if {$way <= [lindex $legs 0]} {
      lappend points [list $start_x [expr {$start_y + ($lane_y > $start_y ? $way : -$way)}]]
    } elseif {$way <= [lindex $legs 0] + [lindex $legs 1]} {
      set along [expr {$way - [lindex $legs 0]}]
      lappend points [list [expr {$start_x + ($end_x > $start_x ? $along : -$along)}] $lane_y]
    } else {
      set across [expr {$way - [lindex $legs 0] - [lindex $legs 1]}]
      lappend points [list $end_x [expr {$lane_y + ($end_y > $lane_y ? $across : -$across)}]]
    }
  }
  return [list $length $points]
}

# trunk root
# One buffer at the port drives the slice gates and the taps, so every slice
# gate is the second cell from the clk port.
set trunk_cells {}
set root [make_buffer clk_root $trunk_root_buffer [list [expr {$bank_x - 2.0}] $port_y]]
[$root findITerm A] connect $clk_net
set root_net [clock_net clk_root_net]
[$root findITerm Y] connect $root_net
foreach gate $gates {
  [$gate findITerm CLK] connect $root_net
}
set root_point [list [expr {$bank_x - 2.0}] $port_y]

# Lanes lie a few tracks apart on both sides of the middle of the spine, the
# upper row's above it.
set lanes {upper 0 lower 0}
proc next_lane {side} {
  dict incr ::lanes $side
  set offset [expr {[dict get $::lanes $side] * $::trunk_lane_step}]
  return [expr {$side eq "upper" ? $::spine_middle + $offset : $::spine_middle - $offset}]
}

# gated branches
# A repeater beside each gate takes the load off it, and the branch then runs
# to just clear of its slice's clock pin.
foreach slice $slices gate $gates index {0 1 2 3 4 5 6 7} {
  set pin [$slice findITerm clk]
  set pin_box [$pin getBBox]
  set side [expr {$index < 4 ? "upper" : "lower"}]
  set pin_y [microns [$pin_box yCenter]]
  set end [list [microns [$pin_box xCenter]] [expr {$side eq "upper" ? $pin_y - $trunk_pin_clearance : $pin_y + $trunk_pin_clearance}]]
  set gate_box [$gate getBBox]
  set start [list [expr {[microns [$gate_box xMax]] + 1.0}] [microns [$gate_box yCenter]]]
  lassign [branch_points $start [next_lane $side] $end] length points
  set points [linsert $points 0 $start]
  $pin disconnect
  $pin connect [draw_chain [output_net $gate] slice${index}_clock $trunk_buffer $points]
  puts [format "slice %d: branch of %.0f um, %d repeaters" $index $length [llength $points]]
}

# taps
# Every region gets a tap buffer at the middle of its sinks. The tap drives
# the region's clock gates and a second buffer for its ungated registers, so
# that the two sides can be evened out.
set tree_nets {}
set region_flops {}
set tap_buffers {}
set free_buffers {}
proc sinks_center {members} {
  set xs {}
  set ys {}
  foreach {kind iterm} $members {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}
proc make_tap {region from_net members point} {
  global tree_nets region_flops tap_buffers free_buffers trunk_buffer
  set tap_net [draw_chain $from_net ${region}_clock_tap $trunk_buffer [list $point]]
  dict set tap_buffers $region [[net_driver $tap_net] getInst]
  if {"flops" in $members} {
    set free_net [draw_chain $tap_net ${region}_clock_free $trunk_buffer [list $point]]
    dict set free_buffers $region [[net_driver $free_net] getInst]
    lappend tree_nets [$free_net getName]
  }
  foreach {kind iterm} $members {
    if {$kind eq "gates"} {
      $iterm connect $tap_net
      set gated [output_net [$iterm getInst]]
      lappend tree_nets [$gated getName]
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          dict lappend region_flops $region gated [$load getInst]
        }
      }
    } else {
      $iterm connect $free_net
      dict lappend region_flops $region free [$iterm getInst]
    }
  }
  puts [format "tap %s at %.1f %.1f um, %d sinks" $region {*}$point [expr {[llength $members] / 2}]]
}

# A trunk runs east along the middle of the spine from the root, with a node
# at each column of regions, and each region's tap hangs on its column's node.
set taps {}
set columns {}
foreach region $regions {
  lappend taps [list $region {*}[sinks_center [dict get $sinks $region]]]
}
foreach tap [lsort -real -index 1 $taps] {
  if {[llength $columns] && [lindex $tap 1] - [lindex $columns end 0] < $trunk_column_reach} {
    lset columns end 1 [concat [lindex $columns end 1] [list $tap]]
  } else {
    lappend columns [list [lindex $tap 1] [list $tap]]
  }
}
set net $root_net
set x [lindex $root_point 0]
set node 0
foreach column $columns {
  lassign $column column_x members
  set gap [expr {$column_x - $x}]
  set count [expr {max(1, int(ceil($gap / $trunk_spacing)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [list [expr {$x + $gap * $step / $count}] $spine_middle]
  }
  set net [draw_chain $net clk_trunk_$node $trunk_buffer $points]
  set x $column_x
  if {$node == 0} {
    set enable_net [draw_chain $net gate_bank_enable_clock $trunk_buffer [list [list [expr {$bank_x + 2.0}] $port_y]]]
    set enable_buffer [[net_driver $enable_net] getInst]
    foreach iterm $enable_pins {
      $iterm connect $enable_net
    }
    lappend tree_nets [$enable_net getName]
  }
  incr node
  foreach tap $members {
    lassign $tap region tap_x tap_y
    make_tap $region $net [dict get $sinks $region] [list $tap_x $tap_y]
  }
}

# pclk takes a tap of its own at the west end, straight from its port.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_sinks {}
foreach iterm [$pclk_net getITerms] {
  lappend pclk_sinks [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}] $iterm
}
foreach {kind iterm} $pclk_sinks {
  $iterm disconnect
}
make_tap pclk $pclk_net $pclk_sinks [sinks_center $pclk_sinks]

# leaf trees
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
detailed_placement
estimate_parasitics -placement

# pads
# Pads go in before a chosen cell of a branch, in passes of a whole number of
# the expected pad delay short of the goal, until every goal is met within
# the tolerance. Each entry is a name, a script that gives the latency, the
# cell and the goal.
proc late_mean {insts} {
  return [mean [lmap inst $insts {late_arrival $inst CLK}]]
}
proc slice_latency {slice} {
  set pin [get_pins "[$slice getName]/clk"]
  return [expr {[get_property $pin arrival_max_rise] + [slice_insertion $::env(SLICE_LIB) [get_property $pin slew_max_rise]]}]
}
proc region_latency {region} {
  return [late_mean [concat {*}[dict values [dict get $::region_flops $region]]]]
}
proc pad_to_goals {entries} {
  for {set pass 0} {$pass < $::trunk_pad_passes} {incr pass} {
    set added 0
    foreach entry $entries {
      lassign $entry name latency cell goal
      set lag [expr {$goal - [uplevel #0 $latency]}]
      if {$lag <= $::trunk_tolerance} {
        continue
      }
      for {set step 0} {$step < max(1, int($lag / $::trunk_pad_step))} {incr step} {
        set pad [insert_buffer -load_pins [get_pins "[$cell getName]/A"] -buffer_cell $::trunk_pad_buffer \
          -location [center $cell] -buffer_name ${name}_clock_pad -net_name ${name}_clock_pad]
        lappend ::trunk_cells [sta::sta_to_db_inst $pad]
        incr added
      }
    }
    if {!$added} {
      return
    }
    estimate_parasitics -placement
  }
}

# Ungated registers come ahead of those behind the region's gates, by the
# gate and its tree, and are brought level with them.
set entries {}
foreach region [concat $regions pclk] {
  if {[dict exists $region_flops $region gated] && [dict exists $region_flops $region free]} {
    lappend entries [list ${region}_free [list late_mean [dict get $region_flops $region free]] \
      [dict get $free_buffers $region] [late_mean [dict get $region_flops $region gated]]]
  }
}
pad_to_goals $entries

# latency goal
# A slice's registers see the arrival at its clock pin plus the slice's own
# insertion delay. Every region and every slice is brought to the latest, and
# the gate bank's enable registers to gate_enable_lead ahead of it.
set goal [tcl::mathfunc::max {*}[lmap region $regions {region_latency $region}] {*}[lmap slice $slices {slice_latency $slice}]]
set gate_clock [late_mean $gates]
set enable_goal [expr {$goal - $gate_enable_lead}]
puts [format "latency goal %.1f ps, slice gates clocked at %.1f ps, their enables at %.1f ps" $goal $gate_clock $enable_goal]
set entries [list [list gate_bank_enable [list late_mean $enable_registers] $enable_buffer $enable_goal]]
foreach region $regions {
  lappend entries [list $region [list region_latency $region] [dict get $tap_buffers $region] $goal]
}
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  lappend entries [list slice$index [list slice_latency $slice] [[net_driver [[$slice findITerm clk] getNet]] getInst] $goal]
}
pad_to_goals $entries
detailed_placement
estimate_parasitics -placement
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach region $regions {
  puts [format "region %-8s registers at %.1f ps" $region [region_latency $region]]
}
foreach slice $slices gate $gates index {0 1 2 3 4 5 6 7} {
  puts [format "slice %d: gate at depth %d, registers at %.1f ps" $index [clock_depth $gate] [slice_latency $slice]]
}

# port budgets follow the tree, timed as sign-off times them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
time_as_signoff
outputs_at_reference_arrival
estimate_parasitics -placement
puts [format "tree built: setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_slack -max -corner [lindex $corners 0]] [lindex $corners 0] \
  [worst_slack -min -corner [lindex $corners end]] [lindex $corners end]]

# repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
set budget_exceptions [budget_exceptions $setup_margin $hold_margin setup]
repair_timing -setup -setup_margin $setup_margin
release_budget_exceptions $budget_exceptions
# options of the router's own, from the tool binding
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
unset_dont_use [get_lib_cells $hold_cells]
set budget_exceptions [budget_exceptions $hold_setup_margin $hold_margin]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent \
  {*}$hold_repair_options
release_budget_exceptions $budget_exceptions
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
open_channels
check_placement
global_connect

write_db $results/4_cts.odb
write_def $results/4_cts.def
set report_stage 4_cts
source flow/cluster/timing_reports.tcl
