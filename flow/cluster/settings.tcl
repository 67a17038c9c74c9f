set block_lefs [list $::env(SLICE_LEF)]
set block_libs [list $::env(SLICE_LIB)]

# floorplan
# The die follows from the slice abstract: four columns of slices, two rows and
# the spine between them. Slice origins stay on the M5 track pitch, the layer of
# the slices' pins, so that mirrored and unmirrored copies meet the top's tracks.
set spine_height 40.0
set edge_x 6.0
set edge_y 5.4
set column_gap_min 4.0
set channel_max 12.0
set origin_step 0.048
set core_margin 0.54
set slice_halo 1.08

# slices by instance name, 0 to 3 the upper row and 4 to 7 the lower
set slice_master gba_slice
set slice_pattern {g_slice[%d].u_slice}

# pins
set link_pin_layer M5
set edge_pin_layers {M4 M6}
set clock_pin_layer M6
set west_pin_reach 30.0
set east_pin_reach 12.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# grid
set rail_layers {M1 M2}
set grid_straps {
  M5 0.12 0.072 5.4 1.35
  M6 0.288 0.096 5.4 1.35
  M7 0.544 0.096 10.8 2.7
}
set grid_pin_layer M9

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# spine regions
# Units are found by instance name, and the first pattern that takes a cell
# wins. Under each slice lie its hop, its idle controller and its reset
# register; in these patterns %i is the slice, %s its stream and %k its hop.
# The idle controller stays by its slice because sleep_req, empty and
# sleep_ack are budgeted at the slice edge, and only keep_closed and wake cross
# the spine to the gate bank.
set west_width 36.0
set east_width 24.0
set column_groups {
  {g_stream[%s].u_hop%k.*}
  {g_slice[%i].u_idle_ctrl.*}
  {u_reset_pipe.slice_rst_n[%i]*}
}
set west_groups {u_gate_bank.* u_apb_if.* u_bridge.* u_regs.* u_reset_pipe.*}
set east_groups {
  {g_stream[0].u_axis_out.*}
  {g_stream[1].u_axis_out.*}
}

# scan
# Bits 0 to 15 are the slices' own chains and pass through the top.
set scan_tie {TIELOx1_ASAP7_75t_R L}
set scan_port_buffer BUFx4_ASAP7_75t_R
set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
set slice_chains 2
set clk_chains {16 17 18}
set pclk_chain 19
set max_chain 2000

# placement
set place_density 0.60
set tie_pins {*/TIEHIx1_ASAP7_75t_*/H */TIELOx1_ASAP7_75t_*/L}
set tie_separation 0.2
