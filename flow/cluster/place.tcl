source flow/common/open.tcl
source flow/common/scan_stitch.tcl
source flow/cluster/query.tcl
source flow/cluster/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/cluster/regions.tcl
check_slice_chains

# a buffer at every port, the links' beside their pins
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density $place_density
foreach pin [get_lib_pins $tie_pins] {
  repair_tie_fanout -separation $tie_separation $pin
}
estimate_parasitics -placement
repair_design
detailed_placement

# scan chains by location
unset_dont_touch [get_nets scan_tie_low]
stitch_top_chains
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy [$block findNet scan_tie_low]

# shared ties, as in the slice
if {[info exists tie_fanout] && [info exists tie_reach]} {
  source flow/common/ties.tcl
}

# The scan enable and the chain ends now reach flops over the whole spine.
estimate_parasitics -placement
repair_design

# Most paths of the top are wire along the spine, which the slew repair leaves
# as strings of small buffers. Timing repair rebuilds them.
repair_timing -setup
detailed_placement
check_placement

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/${design}_placed.v
set report_stage 3_place
source flow/common/reports.tcl
