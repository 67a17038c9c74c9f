add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, the top straps being the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with POWER
}

# M7 holds only the landings of the M5 to M8 stacks, one cut each, so that
# the top keeps most M7 tracks over the slice. The cut pitches keep the V6
# and V8 arrays at the spacing that the kit's rules want.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins to the M5 straps over them
lassign $sram_halo halo_x halo_y
define_pdn_grid -macro -name sram -cells $sram_master -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers [list $sram_pin_layer M5]

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}
