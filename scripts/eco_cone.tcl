set ::clock_tree_built 1
source flow/common/open.tcl
source flow/cluster/corners.tcl
source flow/cluster/query.tcl
source flow/cluster/eco_query.tcl
set_propagated_clock [all_clocks]
outputs_at_reference_arrival $port_hold_allowance
lassign $corners slow fast

# The ECO's cone on one layout: each counter's clear, the access start, the
# request word's bits that the new decode reads, the response register's D
# inputs of bits 8 and 9, and every net of the ECO's own cells, where the
# layout has them.
set nets [lmap pair [counter_clears] {lindex $pair 0}]
lappend nets [through_buffers [pin_net [find_inst u_bridge.u_response_gate.u_icg] ENA]]
foreach name {u_bridge.access_write {u_bridge.access_strb[1]} {u_bridge.access_wdata[8]}} {
  lappend nets [register_qn $name]
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend nets [register_qn "u_bridge.access_addr\[$bit\]"]
}
foreach bit {8 9} {
  lappend nets [pin_net [register_named "u_bridge.response_rdata\[$bit\]"] D]
}
set eco_cells 0
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    continue
  }
  incr eco_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
}
set nets [lsort -unique $nets]
if {[info exists ::env(CONE_CASE)] && $::env(CONE_CASE) ne ""} {
  source $::env(CONE_CASE)
}

proc worst_through {nets min_max corner} {
  set worst 1e9
  set where ""
  foreach net $nets {
    foreach path [find_timing_paths -through [get_nets [$net getName]] -path_delay $min_max -corner $corner -group_path_count 1] {
      if {[get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set where [get_full_name [get_property $path endpoint]]
      }
    }
  }
  if {$where eq ""} {
    error "eco cone: no $min_max path through the cone at $corner"
  }
  return [list $worst $where]
}

lassign [worst_through $nets max $slow] setup setup_end
lassign [worst_through $nets min $fast] hold hold_end
set channel [open $::env(CONE_OUT) w]
puts $channel "layout $::env(STAGE_INPUT)"
puts $channel "parasitics $::env(STAGE_SPEF)"
puts $channel "eco_cells $eco_cells"
puts $channel "cone_nets [llength $nets]"
puts $channel [format "setup_%s_ps %.2f %s" $slow $setup $setup_end]
puts $channel [format "hold_%s_ps %.2f %s" $fast $hold $hold_end]
close $channel
puts [format "eco cone: %d nets, setup %.2f ps at %s (%s), hold %.2f ps at %s (%s)" \
  [llength $nets] $setup $slow $setup_end $hold $fast $hold_end]
