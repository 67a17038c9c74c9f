set macro_masters {fakeregfile_128x64}

# floorplan
# The core is fixed at the size that a starting utilization of 53% and an
# aspect of 1.15 gave the synthesized cells of run R27 (3,001 um2), since the
# top's floorplan and the hand-off views are built around the outline. A
# netlist that needs more than 54% stops the floorplan. The height holds both
# SRAM rows (2 x 33.6 um), the link and output bands and about 18 um between
# the rows for the boundary, prefix and carry logic (R26).
set core_size {112.266 97.74}
set core_utilization 0.53
set max_utilization 0.54
set max_aspect 1.3
set core_margin 1.08
set row_site asap7sc7p5t
set link_band 5.4
set output_band 5.4
set min_channel 12.0

# macros
set sram_master fakeregfile_128x64
set input_fifo_srams {*u_in_fifo*}
set output_fifo_srams {*u_out_fifo*}
set input_fifo_count 6
set output_fifo_count 4
set sram_halo {1.08 0.54}
set sram_pin_layer M4
set sram_track_inset 0.015
set sram_edge_keepout 0.025

# pins, first matching pattern wins
# The pins sit on the north and south edges, so they take the vertical layer
# between M4 and M6.
set pin_layer M5
set pin_sides {
  in_* north
  * south
}
set center_pin clk

# taps, 25 um steps keeping every cell within the kit's 30 um
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# grid: layer, width, spacing, pitch and offset of the first strap centre from
# the core origin
# M8 and M9 straps stay under 0.5 um wide, where the kit allows 0.12 um
# spacing at any length, and each rail gets 40% of the layer. Wider straps
# need 0.5 to 1.0 um and leave each rail about a third.
# M5 straps of the two nets alternate every 1.08 um. The 18 nm cell rails
# reach the grid only where an M5 strap of their net crosses them, so this
# pitch sets most of the drop in the rows and is chosen for the slice's share
# of the drop. Every SRAM also gets straps of both nets over its M4 supply
# pins. M6 straps lie on M8 straps of their own net.
set rail_layers {M1 M2}
set grid_straps {
  M5 0.12 0.96 2.16 0.54
  M6 0.288 3.912 9.6 0.6
  M8 0.48 0.12 1.2 0.6
  M9 0.48 0.12 1.2 0.6
}
set grid_pin_layer M9
set landing_layer M7

# routing, M1 left to cell pins and rails
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_tie {TIELOx1_ASAP7_75t_R L}
set scan_chains 2
set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
set scan_strip_width 10.0

# placement
set place_density 0.60
set tie_pins {*/TIEHIx1_ASAP7_75t_*/H */TIELOx1_ASAP7_75t_*/L}
set tie_separation 0.2
# the kit's ties set no capacitance or fanout limit, and 8 mask pins span
# 1.15 um of SRAM edge, where longer shared wires crowd the other pins
set tie_fanout 8
# under half the 20.7 um channel between facing SRAM pin edges, so no tie
# serves two SRAMs
set tie_reach 10.0

# port buffers, put in ahead of the clock tree
set port_buffer BUFx4_ASAP7_75t_R

# clock tree
# LVT buffers take the insertion delay from 276 to 221 ps at SS (R11), which
# the top adds to every slice register's latency.
set clock_wire_layer M5
set sram_clock_pin_names {rclk wclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30
set clock_max_slew 50
set sram_clock_lead 150
set sram_clock_buffer BUFx6f_ASAP7_75t_R

# input FIFO SRAMs and link registers
# The six input FIFO SRAMs along the north edge hung on the root's net with
# up to 104 um of wire each. That load slowed the branch of the link
# registers' gate, whose registers were clocked 18 ps after the registers'
# mean at SS and FF, and every link input carried about 50 ps of hold pads at
# FF for it (R31). Those SRAMs' clock buffers, larger ones, are fed instead
# by a buffer of their own on the clock port's net, half way from the root
# to them, which brings the link registers to the mean and keeps the SRAMs'
# 50 ps of hold met by skew. The build stops if the link registers' mean
# lies further from the registers' mean than the window, inside the 47 ps
# that sign-off allows port registers.
set input_sram_clock_feed BUFx16f_ASAP7_75t_L
set input_sram_clock_buffer BUFx12f_ASAP7_75t_L
set input_sram_feed_reach 0.5
set link_clock_gate u_link_in.u_gate.u_icg
set link_registers {u_link_in.*}
set link_clock_window 30

# repair after the tree, setup at SS and hold at FF
# The repairs before routing time SS and FF in one session on estimated
# wires, and so does the hold pass on the routed wires, on sign-off's
# parasitics. Its margin is sign-off's 10 ps plus the most that an end it
# repaired lost between the pass and sign-off, when the nets of its new
# buffers were routed (specification, Hold margins).
set setup_margin 10
set hold_margin 10
set eco_hold_margin 10.5

# The SDC's hold uncertainty is 8 ps. The SRAM clock pins take 3 ps more in
# the routed pass, since the flow reads hold into the SRAMs up to 2.55 ps
# better than sign-off (R21).
set sram_hold_uncertainty 11

# Port budgets count from the register whose clock arrives nearest the mean,
# and the router's timer and sign-off's can pick different ones among those
# that tie within a few hundredths of a ps. At FF the slice's ties differ by
# up to 0.18 ps in their early arrival (R22), so the routed hold pass counts
# every minimum port budget 0.5 ps earlier.
set port_hold_allowance 0.5

# power recovery on the routed wires
# Cells go to RVT only where every path through them keeps 10 ps of setup at
# SS plus the most that a path lost from the flow's routed timing to
# sign-off, and to a smaller drive only where they keep the larger margin
# that rerouting their nets takes (specification, Setup margin of the power
# recovery). The SRAM clock pins keep the listed 3 ps more, and the paths
# from and to a port the port allowance more, in every setup repair too.
set recovery_setup_margin 10.5
set recovery_resize_margin 20
set recovery_keep_block_paths 0
set sram_setup_uncertainty 31
set port_setup_allowance 5

# The kit's hold buffers (HB*xp67) give about twice the delay of a BUFx4 of
# the same area at FF (R19). The platform bars every xp cell, so they are
# freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set route_adjustments {
  M2-M6 0.25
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
