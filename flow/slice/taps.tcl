# Rows are cut at the SRAM halos. The SRAMs stand flush with the core edge or
# back to back, so every row piece left is at least a channel wide and gets
# its own taps.
lassign $sram_halo halo_x halo_y
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
