set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/hold_ends.tcl
set_propagated_clock [all_clocks]

# Setup at SS and hold at FF on the routed wires, on sign-off's parasitics,
# with the port budgets counted from the register nearest the mean on them.
# Hold repair keeps the power recovery's setup margin, and the port allowance
# more on the paths from and to the ports.
outputs_at_reference_arrival $port_hold_allowance $port_setup_allowance

# The router's timer reads the 50 fF clock pin of each SRAM as a smaller
# load on its clock buffer, so the SRAM clock comes early and hold into the
# SRAM reads better than at sign-off (R21). Hold there keeps that much more,
# and setup the same allowance as in the power recovery.
set sram_clock_pins {}
foreach sram [get_cells *.u_ram] {
  foreach pin_name $sram_clock_pin_names {
    lappend sram_clock_pins [get_pins [get_full_name $sram]/$pin_name]
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
lassign $corners slow fast
puts [format "routed: setup %.1f ps at %s, hold %.1f ps at %s" \
  [worst_slack -max -corner $slow] $slow [worst_slack -min -corner $fast] $fast]
set repaired [hold_ends_under $eco_hold_margin]

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

remove_fillers
global_route -start_incremental
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $recovery_setup_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
write_hold_ends $repaired $reports/5_3_eco_repaired.tsv

# nets of the new cells lose their old wires
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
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
