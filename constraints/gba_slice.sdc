# func mode unless the caller sets SIGNOFF_MODE to shift
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "gba_slice.sdc: SIGNOFF_MODE is $mode, expected func or shift"
}

# clock at 1.06 GHz in func and 100 MHz in shift
if {$mode eq "func"} {
  create_clock -name clk -period 943 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en is static within a mode. It is 0 in func and 1 in shift, where it opens every
# clock gate through its test enable and selects the scan input of every flop. With SE at
# 1, OpenSTA takes the condition (ENA) + (!ENA * SE) on the falling arc from CLK to GCLK
# of the kit's ICGx*_ASAP7_75t_R as true and disables the gate's arc without a condition,
# which carries the rising edge, so no register behind a gate is clocked. To time shift,
# remove that condition in a run-time copy of the kit's SEQ Liberty, as the flat timing
# check does. The sign-off timer needs no such copy.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads, clock port included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival once the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set top_inputs [get_ports {rst_n sleep_req out_ready scan_en scan_in*}]
set link_inputs [get_ports {in_valid in_key* in_value* in_row_valid* in_eos}]

# Minimum input delays are the earliest arrival that the routed top delivers
# at any slice position, mode and corner, less 10 ps (specification, Port
# budgets). The link inputs arrive 2.8 ps after the budget at worst and keep
# 0, and so does scan_en, which is constant in each mode.
set held_inputs [get_ports {rst_n sleep_req out_ready}]
set scan_in_ports [get_ports scan_in*]
set held_input_min 65
set scan_input_min 25

if {$mode eq "func"} {
  # inputs from the top, link inputs (the top's 470 ps plus its wire), outputs
  set_input_delay {*}$outside -max 500 $top_inputs
  set_input_delay {*}$outside -min 0 $top_inputs
  set_input_delay {*}$outside -max 530 $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max 500 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # every port, scan_in and scan_out included, on the 10 ns shift clock
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
set_input_delay {*}$outside -min $held_input_min $held_inputs
set_input_delay {*}$outside -min $scan_input_min $scan_in_ports
