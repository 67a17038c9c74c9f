source flow/cluster/floorplan_check.tcl

# slice 5 upright with its link north, against the mirrored lower row
set slice_rows {
  0 R0 north
  1 R0 north
  2 R0 north
  3 R0 north
  4 MX south
  5 R0 north
  6 MX south
  7 MX south
}
