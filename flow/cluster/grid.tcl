add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_left [microns [[$block getCoreArea] xMin]]
set slices [slice_instances]

# M8 and M9 on the slices' M9 pin tracks
# Slice 0 gives the strap width, spacing and period. Every column starts a
# whole number of periods from it, so one pattern over the die lies on the
# pins of all eight slices. M8 takes the same straps across, for the spine
# and the channels.
set vdd_pins [m9_shapes [lindex $slices 0] VDD]
set vss_pins [m9_shapes [lindex $slices 0] VSS]
lassign [lindex $vdd_pins 0] vdd_left vdd_bottom vdd_right
lassign [lindex $vdd_pins 1] vdd_next
lassign [lindex $vss_pins 0] vss_left
set upper_width [expr {$vdd_right - $vdd_left}]
set upper_period [expr {$vdd_next - $vdd_left}]
set upper_spacing [expr {fmod($vss_left - $vdd_right + $upper_period, $upper_period)}]
set m9_offset [expr {fmod($vdd_left + $upper_width / 2 - $core_left, $upper_period)}]

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with POWER
}
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_period \
  -offset [expr {$upper_period / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_period \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

# vias
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's cut
# spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# M9 over the slices
# pdngen ends its straps short of a block's pins on the same layer, and its own
# connectivity check reports the slices as cut off until this is drawn. The top
# draws the M9 over each slice itself, on the slice's pin shapes and on to the
# ends of its own straps, so that bumps over a slice feed it directly.
set m9 [$tech findLayer M9]
set joined 0
foreach inst $slices {
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set over_slice [odb::dbSWire_create $net ROUTED]
    foreach pin [m9_shapes $inst [$net getName]] {
      lassign [lmap value $pin {dbu $value}] left bottom right top
      set below {}
      set above {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] ne $m9 || [$wire xMin] != $left || [$wire xMax] != $right} {
            continue
          }
          if {[$wire yMax] <= $bottom} {
            lappend below [$wire yMax]
          } elseif {[$wire yMin] >= $top} {
            lappend above [$wire yMin]
          }
        }
      }
      if {![llength $below] || ![llength $above]} {
        error "[$inst getName] [$net getName] M9 pin at [microns $left] um has no strap of the top on its track"
      }
      odb::dbSBox_create $over_slice $m9 $left [tcl::mathfunc::max {*}$below] $right [tcl::mathfunc::min {*}$above] STRIPE
      incr joined
    }
  }
}
puts "M9: $joined slice pins joined to the top's straps"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
