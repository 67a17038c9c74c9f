source flow/slice/settings.tcl

# link on the south edge, against the floorplan
set pin_sides {
  in_* south
  * north
}
