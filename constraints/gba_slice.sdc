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

# Each maximum budget is the latest that the routed top delivers at any copy
# of the slice, plus a guard, and each minimum the earliest less 10 ps, but
# where the top pads each position (specification, Port budgets). scan_en is
# constant in each mode and keeps the first values.
set slice_port_groups [dict create \
  link_inputs [get_ports {in_valid in_key* in_value* in_row_valid* in_eos}] \
  held_inputs [get_ports {rst_n sleep_req out_ready}] \
  scan_in [get_ports scan_in*] \
  scan_en [get_ports scan_en] \
  in_ready [get_ports in_ready] \
  out_stream [get_ports {out_valid out_data* out_last}] \
  status [get_ports {sleep_ack empty ooo_count*}] \
  scan_out [get_ports scan_out*]]

if {$mode eq "func"} {
  set slice_max_budgets {
    link_inputs 675 held_inputs 530 scan_in 760 scan_en 500
    in_ready 450 out_stream 705 status 730 scan_out 705
  }
} else {
  set slice_max_budgets {
    link_inputs 3205 held_inputs 3000 scan_in 3660 scan_en 3000
    in_ready 3070 out_stream 3000 status 3000 scan_out 3605
  }
}
set slice_min_budgets {
  link_inputs 0 held_inputs 55 scan_in 20 scan_en 0
  in_ready -5 out_stream 0 status 0 scan_out 15
}
dict for {port_group ports} $slice_port_groups {
  if {$port_group in {link_inputs held_inputs scan_in scan_en}} {
    set_input_delay {*}$outside -max [dict get $slice_max_budgets $port_group] $ports
    set_input_delay {*}$outside -min [dict get $slice_min_budgets $port_group] $ports
  } else {
    set_output_delay {*}$outside -max [dict get $slice_max_budgets $port_group] $ports
    set_output_delay {*}$outside -min [dict get $slice_min_budgets $port_group] $ports
  }
}
