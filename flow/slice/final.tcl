set ::clock_tree_built 1
source flow/common/open.tcl

# layout and netlist for sign-off and the top
# The DEF is written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical_cells $results/${design}_final.v

# The kit's extraction rules hold one corner, so a single SPEF serves the
# slow, typical and fast timing.
extract_routed $results/6_final.def $results/${design}.spef
read_spef $results/${design}.spef
read_sdc $::env(SDC_FILE)
outputs_at_reference_arrival

# routing markers left by the router
set markers 0
set drc_report $reports/5_3_eco_drc.rpt
if {![file exists $drc_report]} {
  error "no router report $drc_report"
}
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel

set report_stage 6_final
source flow/slice/timing_reports.tcl
set channel [open $summary_file a]
puts $channel "router_markers $markers"
close $channel
puts "router_markers $markers"
