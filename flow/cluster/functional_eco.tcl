set ::clock_tree_built 1
source flow/common/open.tcl
source flow/cluster/corners.tcl
source flow/cluster/query.tcl
source flow/cluster/channels.tcl
source flow/cluster/eco_query.tcl
set_propagated_clock [all_clocks]

# Release 1.9's change to the register bank on release 1.8's routed top:
# CTRL bit 8 clears every out-of-order count at the edge of the access, and
# ID reads version 2 (specification, Functional ECO). The start is timed on
# its sign-off parasitics with the port budgets of the routed stages.
outputs_at_reference_arrival $port_hold_allowance
lassign $corners slow fast
set eco_cells {}
set eco_nets {}
set eco_filler_window_x 1.0
set eco_filler_window_y 0.3

# start cells, their places and the touched nets
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched_nets {}

# what the change reads, found from named registers and gates
set clears [counter_clears]
set access_start [through_buffers [pin_net [find_inst u_bridge.u_response_gate.u_icg] ENA]]
set write_n [register_qn u_bridge.access_write]
set strb1_n [register_qn {u_bridge.access_strb[1]}]
set wdata8_n [register_qn {u_bridge.access_wdata[8]}]
for {set bit 0} {$bit < 10} {incr bit} {
  set addr_n($bit) [register_qn "u_bridge.access_addr\[$bit\]"]
}
set rdata8 [register_named {u_bridge.response_rdata[8]}]
set rdata9 [register_named {u_bridge.response_rdata[9]}]

puts "eco: access start [$access_start getName]"
foreach pair $clears index {0 1 2 3 4 5 6 7} {
  lassign $pair net inverted
  puts "eco: counter $index clear [$net getName] ([expr {$inverted ? "inverted" : "true"}]),\
    driven by [[[driver_iterm $net] getInst] getName]"
}

# the cone's slack before the change
proc worst_through {nets min_max corner} {
  set worst 1e9
  foreach net $nets {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $min_max -corner $corner -group_path_count 1]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set cone_start [concat [lmap pair $clears {lindex $pair 0}] \
  [list [pin_net $rdata8 D] [pin_net $rdata9 D] $access_start]]
set setup_before [worst_through $cone_start max $slow]
set hold_before [worst_through $cone_start min $fast]
puts [format "eco: cone before, setup %.1f ps at %s, hold %.1f ps at %s" $setup_before $slow $hold_before $fast]

# the router follows the edits from here
global_route -start_incremental

# new gates
proc eco_net {name} {
  make_net $name
  set net [$::block findNet $name]
  lappend ::eco_nets $net
  return $net
}

proc eco_gate {name master pins} {
  make_instance $name $master
  lappend ::eco_cells $name
  foreach {pin net} $pins {
    connect_pin [$net getName] $name/$pin
    lappend ::touched_nets $net
  }
}

# a net's loads move to a new net, and the old one drives the new gate
proc split_driver {net name} {
  set source [eco_net $name]
  set driver [driver_iterm $net]
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  disconnect_pin [$net getName] $pin
  connect_pin [$source getName] $pin
  return $source
}

# a register's D input gets a new net, and the old one feeds the new gate
proc split_load {inst pin name} {
  set old [pin_net $inst $pin]
  set new [eco_net $name]
  disconnect_pin [$old getName] [$inst getName]/$pin
  connect_pin [$new getName] [$inst getName]/$pin
  lappend ::touched_nets $old
  return [list $old $new]
}

# address decode from the request word's inverted bits
set high [eco_net eco_addr_high_zero]
eco_gate eco_addr_high AND4x1_ASAP7_75t_R [list A $addr_n(4) B $addr_n(5) C $addr_n(6) D $addr_n(7) Y $high]
set middle [eco_net eco_addr_middle_zero]
eco_gate eco_addr_middle AND4x1_ASAP7_75t_R [list A $addr_n(2) B $addr_n(3) C $addr_n(8) D $addr_n(9) Y $middle]

# ID: bit 8 reads 0 and bit 9 reads 1. Under a read of ID the old bit 8 is
# the reset level, since release 1.8's ID has bit 8 set, so bit 9 takes it
# and the ECO needs no tap on the reset tree.
set id_hit [eco_net eco_id_hit]
eco_gate eco_id_decode AND4x1_ASAP7_75t_R [list A $high B $middle C $addr_n(1) D $addr_n(0) Y $id_hit]
set id_read_n [eco_net eco_id_read_n]
eco_gate eco_id_read_inverted NAND2x1_ASAP7_75t_R [list A $id_hit B $write_n Y $id_read_n]
set id_read [eco_net eco_id_read]
eco_gate eco_id_read_gate AND2x2_ASAP7_75t_R [list A $id_hit B $write_n Y $id_read]
lassign [split_load $rdata8 D eco_rdata8] rdata8_old rdata8_new
eco_gate eco_rdata8_gate AND2x2_ASAP7_75t_R [list A $rdata8_old B $id_read_n Y $rdata8_new]
lassign [split_load $rdata9 D eco_rdata9] rdata9_old rdata9_new
eco_gate eco_rdata9_gate AO21x1_ASAP7_75t_R [list A1 $id_read A2 $rdata8_old B $rdata9_old Y $rdata9_new]

# Clear-all: a write to CTRL with pstrb[1] and pwdata[8] in the access
# cycle. It leaves out the reset, which clears the counts and opens their
# gates on its own.
set enables [eco_net eco_clear_write]
eco_gate eco_clear_write_gate NOR2x1_ASAP7_75t_R [list A $write_n B $strb1_n Y $enables]
set low [eco_net eco_clear_low]
eco_gate eco_clear_low_gate NOR2x1_ASAP7_75t_R [list A $wdata8_n B $addr_n(0) Y $low]
set ctrl_hit [eco_net eco_ctrl_hit]
eco_gate eco_ctrl_decode AND4x1_ASAP7_75t_R [list A $high B $middle C $addr_n(1) D $low Y $ctrl_hit]
set clear_all_n [eco_net eco_clear_all_n]
eco_gate eco_clear_all_gate NAND3x1_ASAP7_75t_R [list A $ctrl_hit B $enables C $access_start Y $clear_all_n]
set clear_all {}

# each counter's clear takes the clear-all: ANDed with its inverse where the
# net is the inverted clear, ORed where it is the clear
foreach pair $clears index {0 1 2 3 4 5 6 7} {
  lassign $pair net inverted
  set source [split_driver $net eco_clear_source_$index]
  lappend touched_nets $net
  if {$inverted} {
    eco_gate eco_clear_mask_$index AND2x2_ASAP7_75t_R [list A $source B $clear_all_n Y $net]
  } else {
    if {$clear_all eq ""} {
      set clear_all [eco_net eco_clear_all]
      eco_gate eco_clear_all_inverter INVx1_ASAP7_75t_R [list A $clear_all_n Y $clear_all]
    }
    eco_gate eco_clear_mask_$index OR2x2_ASAP7_75t_R [list A $source B $clear_all Y $net]
  }
}
puts "eco: [llength $eco_cells] cells added"

# Placement of the new cells only. Each goes to the middle of the pins that
# it connects; the fillers there are lifted, every start cell is locked, and
# the legalizer takes the new cells to the nearest free sites.
proc net_center {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $skip || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $xs $ys]
}

set pending $eco_cells
set centers {}
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  set left {}
  foreach name $pending {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      lassign [net_center [$iterm getNet] [concat $pending]] net_xs net_ys
      lappend xs {*}$net_xs
      lappend ys {*}$net_ys
    }
    if {[llength $xs] == 0} {
      lappend left $name
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set centers $name [list $x $y]
  }
  set pending $left
}
if {[llength $pending] > 0} {
  error "eco: no place found for $pending"
}

# Repair on the cone alone, with the routed margins. Start cells are kept as
# they are, so a repair can only size the new cells or add buffers.
set cone [concat $cone_start $eco_nets]
set setup_placed [worst_through $cone max $slow]
set hold_placed [worst_through $cone min $fast]
puts [format "eco: cone placed, setup %.1f ps at %s, hold %.1f ps at %s" $setup_placed $slow $hold_placed $fast]
if {$setup_placed < $recovery_setup_margin || $hold_placed < $eco_hold_margin} {
  foreach name [dict keys $start_cells] {
    set_dont_touch [get_cells [string map {\\ {}} $name]]
  }
  if {$setup_placed < $recovery_setup_margin} {
    repair_timing -setup -setup_margin $recovery_setup_margin -skip_pin_swap -skip_gate_cloning
  }
  if {$hold_placed < $eco_hold_margin} {
    unset_dont_use [get_lib_cells $hold_cells]
    set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $recovery_setup_margin {*}$hold_repair_options
    set_dont_use [get_lib_cells $hold_cells]
  }
}

# fillers around every new cell are lifted
set filler_names {}
foreach master $filler_masters {
  dict set filler_names $master 1
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set lifted {}
set window_x [dbu $eco_filler_window_x]
set window_y [dbu $eco_filler_window_y]
foreach new $new_cells {
  lassign [$new getLocation] x y
  foreach inst [$block getInsts] {
    if {![dict exists $filler_names [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
        && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      lappend lifted [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}

# the legalizer moves only the new cells
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set ::channel_blockages {}
foreach box [channel_boxes] {
  lappend ::channel_blockages [odb::dbBlockage_create $block {*}$box]
}
detailed_placement
open_channels
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set farthest 0
foreach new $new_cells {
  set name [$new getName]
  if {[dict exists $centers $name]} {
    lassign [dict get $centers $name] x y
    lassign [$new getLocation] new_x new_y
    set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
puts [format "eco: %d new cells placed, at most %.2f um from their pins' middle; %d fillers lifted" \
  [llength $new_cells] [microns $farthest] [llength $lifted]]

# start cells must not move
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master || [lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved or changed"
}
foreach new $new_cells {
  foreach iterm [$new getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}

# Incremental global route, then the detailed route. The touched nets lose
# their old wires.
foreach net [lsort -unique $touched_nets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $touched_nets] nets to route"
global_route -end_incremental

filler_placement $filler_masters
global_connect
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# A pin without an access point stops the router (DRT-1231); its net's wires
# are removed and the route runs again.
proc route_once {} {
  detailed_route \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -output_drc $::reports/5_3_eco_drc.rpt \
    -droute_end_iter $::route_iterations
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch route_once message]} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231\]\s+(?:Inst pin|Pin)\s+(\S+)/(\S+)} $message - inst_name pin_name]} {
    error "eco: detailed route failed: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: DRT-1231 on $inst_name/$pin_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $results/5_4_functional_eco.odb
puts [format "eco: cone routed (before extraction), setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_through $cone max $slow] $slow [worst_through $cone min $fast] $fast]
set channel [open $reports/5_4_functional_eco.txt w]
puts $channel "cells_added [llength $new_cells]"
puts $channel "fillers_lifted [llength $lifted]"
puts $channel "nets_routed [llength $touched_nets]"
puts $channel [format "cone_setup_before_ps %.2f" $setup_before]
puts $channel [format "cone_hold_before_ps %.2f" $hold_before]
puts $channel [format "cone_setup_placed_ps %.2f" $setup_placed]
puts $channel [format "cone_hold_placed_ps %.2f" $hold_placed]
close $channel
