# func mode unless the caller sets SIGNOFF_MODE to shift
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "gba_cluster.sdc: SIGNOFF_MODE is $mode, expected func or shift"
}

# core and APB clocks in func, both at 100 MHz in shift
if {$mode eq "func"} {
  create_clock -name clk -period 943 [get_ports clk]
  create_clock -name pclk -period 5000 [get_ports pclk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays get twice the derate of the cells.
# They are seen only where the slices are read as netlists (flat timing).
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# scan_en is static within a mode. It is 0 in func and 1 in shift, where it opens every
# clock gate through its test enable and selects the scan input of every flop. With SE at
# 1, OpenSTA takes the condition (ENA) + (!ENA * SE) on the falling arc from CLK to GCLK
# of the kit's ICGx*_ASAP7_75t_R as true and disables the gate's arc without a condition,
# which carries the rising edge, so no register behind a gate is clocked. To time shift,
# remove that condition in a run-time copy of the kit's SEQ Liberty, as the flat timing
# check does. The sign-off timer needs no such copy.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads, clock ports included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port groups by clock, with scan bit 19 (the pclk chain) on pclk and bits 0 to 18 on clk
set pclk_chain 19
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < $pclk_chain} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set stream_inputs [get_ports {m0_axis_tready m1_axis_tready}]
set stream_outputs [get_ports -filter "direction == output" m*_axis_*]
set clk_inputs [get_ports {rst_n scan_en}]
set scan_data_in [get_ports $clk_scan_in]
set scan_data_out [get_ports $clk_scan_out]
set apb_inputs [get_ports {presetn paddr* psel penable pwrite pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

# port budgets count from the mean clock arrival once the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

if {$mode eq "func"} {
  # input links and their ready, 470 and 380 ps
  set_input_delay {*}$clk_outside -max 470 $link_inputs
  set_input_delay {*}$clk_outside -min 0 $link_inputs
  set_output_delay {*}$clk_outside -max 380 $link_outputs
  set_output_delay {*}$clk_outside -min 0 $link_outputs

  # output streams and their ready, 380 and 470 ps
  set_output_delay {*}$clk_outside -max 380 $stream_outputs
  set_output_delay {*}$clk_outside -min 0 $stream_outputs
  set_input_delay {*}$clk_outside -max 470 $stream_inputs
  set_input_delay {*}$clk_outside -min 0 $stream_inputs

  # reset and scan enable take the link budget
  set_input_delay {*}$clk_outside -max 470 $clk_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_inputs

  # Scan data carries nothing in func, where scan_en is 0, and the chip holds it still.
  # Its paths stay timed with a 100 ps outside delay, since the chains cross the whole
  # top from the west edge and a link budget on top of that wire cannot be met.
  set_input_delay {*}$clk_outside -max 100 $scan_data_in
  set_input_delay {*}$clk_outside -min 0 $scan_data_in
  set_output_delay {*}$clk_outside -max 100 $scan_data_out
  set_output_delay {*}$clk_outside -min 0 $scan_data_out

  # APB ports and presetn, 2.25 ns each way
  set_input_delay {*}$pclk_outside -max 2250 $apb_inputs
  set_input_delay {*}$pclk_outside -min 0 $apb_inputs
  set_output_delay {*}$pclk_outside -max 2250 $apb_outputs
  set_output_delay {*}$pclk_outside -min 0 $apb_outputs

  # the pclk chain's scan data, as the clk chains'
  set_input_delay {*}$pclk_outside -max 100 [get_ports {scan_in[19]}]
  set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[19]}]
  set_output_delay {*}$pclk_outside -max 100 [get_ports {scan_out[19]}]
  set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[19]}]
} else {
  # every port, scan ports included, 3 ns each way on the 10 ns shift clocks
  set clk_side_inputs [concat $link_inputs $stream_inputs $clk_inputs $scan_data_in]
  set clk_side_outputs [concat $link_outputs $stream_outputs $scan_data_out]
  set_input_delay {*}$clk_outside -max 3000 $clk_side_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_side_inputs
  set_output_delay {*}$clk_outside -max 3000 $clk_side_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_side_outputs
  set_input_delay {*}$pclk_outside -max 3000 $apb_inputs
  set_input_delay {*}$pclk_outside -min 0 $apb_inputs
  set_output_delay {*}$pclk_outside -max 3000 $apb_outputs
  set_output_delay {*}$pclk_outside -min 0 $apb_outputs
  set_input_delay {*}$pclk_outside -max 3000 [get_ports {scan_in[19]}]
  set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[19]}]
  set_output_delay {*}$pclk_outside -max 3000 [get_ports {scan_out[19]}]
  set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[19]}]
}

# clk and pclk are asynchronous, and every path between them belongs to the register
# bridge. Its request and response words are held while the request or acknowledge
# level passes a two-flop synchronizer, and the receiving side reads a word at least two
# of its own edges after the level reaches the first stage. Every crossing is bounded to
# 943 ps, one clk period in func, which keeps the word ahead of its level in both
# directions and in both modes. set_clock_groups is not used, because it would remove
# this bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 943
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 943

# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
