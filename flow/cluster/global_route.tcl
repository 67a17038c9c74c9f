set ::clock_tree_built 1
source flow/common/open.tcl
source flow/cluster/query.tcl
source flow/cluster/clock.tcl
source flow/cluster/corners.tcl
source flow/cluster/channels.tcl
source flow/cluster/slice_budgets.tcl
set_propagated_clock [all_clocks]
close_channels

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets from the register nearest the mean on the routes' parasitics
read_sdc $::env(SDC_FILE)
outputs_at_reference_arrival
puts [format "global route: setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_slack -max -corner [lindex $corners 0]] [lindex $corners 0] \
  [worst_slack -min -corner [lindex $corners end]] [lindex $corners end]]

# repair on the global routes
global_route -start_incremental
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

# Each output port's driver is moved to its pin before legalisation. The
# top's timing model counts a driver's delay over its load and leaves out
# the wire from the driver to the pin, which made one stream output's clock
# to output 10.6 ps later when routed than in the model, with its driver
# 16 um from the pin (R32).
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin_box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin_box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "$moved output port drivers moved to their pins"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
open_channels
check_placement
global_connect

write_db $results/5_1_global_route.odb
write_def $results/5_1_global_route.def
set report_stage 5_1_global_route
source flow/cluster/timing_reports.tcl
