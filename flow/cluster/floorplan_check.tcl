# outline near 2:1 with the long edge north
set outline_aspect {1.8 2.2}

# slices by index: orientation, and the edge that their link faces
set slice_rows {
  0 R0 north
  1 R0 north
  2 R0 north
  3 R0 north
  4 MX south
  5 MX south
  6 MX south
  7 MX south
}

# pin sides, first matching pattern wins; a link pin lies over its own slice,
# at the x of the slice pin that it feeds
set pin_sides {
  link0_* north
  link1_* north
  link2_* north
  link3_* north
  link4_* south
  link5_* south
  link6_* south
  link7_* south
  m0_axis_* east
  m1_axis_* east
  * west
}
set link_pin_tolerance 0.001

# scan: bits 2i and 2i+1 pass straight through slice i, the top's own chains
# hold flops of one clock each
set slice_chain_bits {0 15}
set own_chains {
  16 clk
  17 clk
  18 clk
  19 pclk
}

# grid: the top's M8 and M9 straps, M9 on every slice's M9 pins
set supply_layers {M8 M9}
