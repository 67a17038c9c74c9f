set ::clock_tree_built 1
source flow/common/open.tcl
source flow/cluster/corners.tcl
source flow/cluster/query.tcl
source flow/cluster/channels.tcl
source flow/common/hold_ends.tcl
source flow/cluster/slice_budgets.tcl
source flow/cluster/scan_enable_slew.tcl
set_propagated_clock [all_clocks]

# Setup at SS and hold at FF on the routed wires, on sign-off's parasitics,
# with the port budgets counted from the register nearest the mean on them.
# The repairs before routing see all corners at once, and the register that
# they count port budgets from can lie some ps away. Hold repair keeps the
# power recovery's setup margin, and the slice pins keep their budgets:
# pads that the passes before routing put on a slice input past its budget
# are trimmed first (flow/cluster/slice_budgets.tcl), and the scan enable's
# buffers are sized for sign-off's slew limit (flow/cluster/scan_enable_slew.tcl).
outputs_at_reference_arrival $port_hold_allowance
lassign $corners slow fast
set hold_before [worst_slack -min -corner $fast]
puts [format "routed: setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_slack -max -corner $slow] $slow $hold_before $fast]
set budget_exceptions [budget_exceptions $recovery_setup_margin $eco_hold_margin]
unset_dont_use [get_lib_cells $hold_cells]
set trimmed [trim_hold_pads $budget_exceptions $recovery_setup_margin $eco_hold_margin $hold_cells]
set_dont_use [get_lib_cells $hold_cells]
set scan_enable_value [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}]
dict for {name master} [size_scan_enable scan_en $scan_enable_value $scan_enable_slew_limit $slew_margin] {
  if {![dict exists $trimmed $name]} {
    dict set trimmed $name $master
  }
}
set repaired [hold_ends_under $eco_hold_margin]

# The trimmed pads and the resized scan enable buffers go back to their
# first masters until the router's incremental mode is started, which then
# estimates their nets afresh.
set trimmed_masters [dict map {name master} $trimmed {get_property [get_cells $name] ref_name}]
dict for {name master} $trimmed {
  replace_cell [get_cells $name] $master
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

remove_fillers
close_channels
global_route -start_incremental
dict for {name master} $trimmed_masters {
  replace_cell [get_cells $name] $master
}
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $recovery_setup_margin \
  -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
write_hold_ends $repaired $reports/5_3_eco_repaired.tsv
release_budget_exceptions $budget_exceptions

# nets of the new, trimmed and resized cells lose their old wires
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    if {![dict exists $trimmed [$inst getName]]} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
open_channels
puts "hold pass: $added cells added"

filler_placement $filler_masters
global_connect
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter $route_iterations

write_db $results/5_3_eco.odb
puts [format "hold pass: setup %.1f ps at %s, hold %.1f ps at %s, before the new wires are extracted" \
  [worst_slack -max -corner $slow] $slow [worst_slack -min -corner $fast] $fast]
