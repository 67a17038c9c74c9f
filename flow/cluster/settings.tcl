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
# Edge pins stay within the height of the spine. The channels beside the end
# slices are too narrow to take the APB and stream wires round the slices'
# corners.
set west_pin_reach 0.0
set east_pin_reach 0.0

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
set east_width 48.0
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
# the kit's ties set no capacitance or fanout limit, and at 8 a shared tie
# stays within 5 um of the port buffers of the constant stream bits
set tie_fanout 8
# the two streams' constant bits are buffered 40 um apart, so no tie serves
# both
set tie_reach 10.0

# clock tree
# The stage draws the trunk itself: the slice gates beside the clk port, a
# gated branch from each gate to its slice, and a trunk along the spine to a
# tap for each spine region. The tree builder adds the leaf trees behind the
# taps and the top's own gates.
set clock_wire_layer M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 30
set clock_max_slew 50

# trunk
# Every buffer of the clock, from the root to the leaves and the pads too, is
# LVT. The slices' branches and the top's regions are clocked across no
# common path but the root, so the 5% derates act on nearly all of their
# insertion delay; the faster cells take the latency goal from 651 to 516 ps
# at SS (R11). The pads are balanced at SS, and RVT pads, which slow more at
# SS than the LVT trunk, left the regions early at FF against the slices.
# Branches run in lanes of their own near the middle of the spine, with a
# repeater every trunk_spacing um. Pads of trunk_pad_buffer then bring every
# tap's registers and every slice's registers (its pin and its own insertion
# delay) to the latest of them, in passes of whole pads, each of about
# trunk_pad_step ps at SS.
set gate_bank_x 3.0
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing 90.0
set trunk_column_reach 30.0
set trunk_lane_step 1.08
set trunk_pin_clearance 2.0
set trunk_pad_buffer BUFx2_ASAP7_75t_L
set trunk_pad_step 18.0
set trunk_pad_passes 6
set trunk_tolerance 10.0

# The slice gates are clocked about 30 to 40 ps after the port at SS (R26),
# while the enable registers beside them take the wake and keep_closed wires
# from the far end of the spine. The enable registers are clocked this far
# ahead of the other registers to give those wires time.
set gate_enable_lead 180.0

# repair after the tree, setup at SS and hold at every corner
# The repairs before routing see all corners in one session, where the
# register that port budgets count from is a compromise between them, and on
# wires that are still estimates. At a margin of 15 ps there, most pads on the
# slice outputs and merge hops met the sign-off margin without them once
# routed (R18), so they pad only the clear misses. The pass on the routed
# wires times SS and FF on sign-off's parasitics, and keeps sign-off's 10 ps
# plus the most that an end it repaired lost between the pass and sign-off
# (specification, Hold margins).
set setup_margin 10
set hold_margin 5
# Hold repair keeps this much setup on the paths that it pads. At 10 ps, the
# global route's pads for one end of an input port went on the branch that it
# shares with another end, which took the top's setup at SS from +48.3 to
# +18.0 ps (R22).
set hold_setup_margin 50
set hold_buffer_percent 40
set eco_hold_margin 11.5

# Port budgets count from the register whose clock arrives nearest the mean,
# and the router's timer and sign-off's can pick different ones among those
# that tie within a few hundredths of a ps. At FF the top's ties differ by up
# to 1.34 ps in their early arrival (R22). With SS and FF in one session the
# register is the one nearest both means, which read hold from the pclk ports
# up to 4.27 ps better than sign-off, and from the clk ports 0.76 ps better
# (R25). The routed hold pass counts each clock's minimum port budgets that
# much earlier.
set port_hold_allowance {clk 1.5 pclk 4.5}

# power recovery on the routed wires
# Cells go to RVT only where every path through them keeps 10 ps of setup at
# SS plus the most that a path lost from the flow's routed timing to
# sign-off and to flat timing, and to a smaller drive only where they keep
# the larger margin that rerouting their nets takes. Most of the top's paths
# run from or to a port or a slice pin, so all keep the 5 ps allowance of
# port paths (specification, Setup margin of the power recovery). The paths
# from and to the slice pins are recovered too, but every slice pin keeps
# its figure within its group's budget less the port allowance and the gap
# between the recovery's reading of the pin and the budget census: the
# reading of the inputs fell 5.5 ps and then 6.7 ps early of the census on
# the trial's two tops (R32), and 9.8 to 11.7 ps on the link inputs of R36's
# tops, by a constant offset a group, so 5 + 12 ps.
set recovery_setup_margin 15
set recovery_resize_margin 25
set recovery_keep_block_paths 0
set recovery_slice_pin_margin 17
set port_setup_allowance 0

# Hold repair keeps every slice pin within its maximum budget less
# recovery_slice_pin_margin, and pads each held input to its minimum budget
# plus this allowance (flow/cluster/slice_budgets.tcl). The top's view read
# the hold of slice 7's rst_n 1.7 ps under flat timing (R36).
set slice_hold_allowance 2

# The kit's hold buffers (HB*xp67) give about twice the delay of a BUFx4 of
# the same area at FF (R19). The platform bars every xp cell, so they are
# freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The scan enable is under case analysis, so its nets are repaired only when
# asked for. They hold the top's worst slew at sign-off, 311 ps against the
# 320 ps limit at SS (R26).
set slew_margin 10
set cap_margin 10
# sign-off's slew limit at SS, which the routed pass keeps on the scan
# enable's nets (flow/cluster/scan_enable_slew.tcl)
set scan_enable_slew_limit 320

# routing
set m8_slice_spacing 1.0
set m8_slice_run 1.8
set route_adjustments {
  M2-M7 0.25
}
set route_iterations 64
set filler_masters {}
foreach vt {R L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${filler}_ASAP7_75t_$vt
  }
}

# hand-off netlists leave out the cells without logic
set physical_cells [concat [list $tap_master] $filler_masters]
