set ::clock_tree_built 1
source flow/common/open.tcl
outputs_at_reference_arrival 0 $port_setup_allowance
set_wire_rc -clock -layer $clock_wire_layer

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_slack -max -corner [lindex $corners 0]] [lindex $corners 0] \
  [worst_slack -min -corner [lindex $corners end]] [lindex $corners end]]

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_db $results/5_1_global_route.odb
set report_stage 5_1_global_route
source flow/slice/timing_reports.tcl

# antennas, where the technology has rules
set antenna_rules 0
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas
} else {
  puts "no antenna rules in the technology"
}

# Fillers and decaps go in before detailed routing, because the decaps carry
# M1 shapes that wires routed earlier could break.
filler_placement $filler_masters
global_connect
check_placement

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $route_iterations

write_db $results/5_route.odb
write_def $results/5_route.def

# parasitics of the routed wires, for the power recovery that follows
extract_routed $results/5_route.def $results/5_route.spef
