set die_top [microns [[$block getDieArea] yMax]]
lassign [spine_bounds] spine_bottom spine_top
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# links
# Each link port sits on the die edge straight over the slice pin that it
# feeds, on the same layer and track, so that the link reaches its slice
# with one short wire. A pin is as long as the layer's minimum area needs.
set layer [$tech findLayer $link_pin_layer]
set pin_width [microns [$layer getWidth]]
set pin_pitch [microns [$layer getPitch]]
set pin_length [expr {$pin_pitch * ceil([$layer getArea] / double($dbu * $dbu) / $pin_width / $pin_pitch)}]
# link{i}_ready leaves through the gate that holds it low while the slice is
# in reset, so its port is found behind that gate.
proc gated_ports {net} {
  set ports {}
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] isBlock]} {
      continue
    }
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ports {*}[[$output getNet] getBTerms]
      }
    }
  }
  return $ports
}
set link_pins 0
foreach inst [slice_instances] index {0 1 2 3 4 5 6 7} {
  foreach iterm [$inst getITerms] {
    if {![string match in_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[[$iterm getMTerm] getName] eq "in_ready" && $net ne "NULL" && [llength $ports] == 0} {
      set ports [gated_ports $net]
    }
    if {[llength $ports] != 1 || ![string match link${index}_* [[lindex $ports 0] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not wired to one port of link $index"
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$index < 4 ? $die_top - $pin_length / 2 : $pin_length / 2}]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $link_pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_length]
    incr link_pins
  }
}
puts "link pins: $link_pins placed over their slices"

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# clock entry at the middle of the spine, beside the gate bank
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 $spine_middle] -force_to_die_boundary

# west: apb, resets, pclk and scan, within reach of the west end of the spine
set_io_pin_constraint -pin_names [ports_matching {rst_n p* scan_*}] \
  -region left:[expr {$spine_bottom - $west_pin_reach}]-[expr {$spine_top + $west_pin_reach}]

# east: stream 0 above the middle of the spine, stream 1 below
set_io_pin_constraint -pin_names [ports_matching m0_axis_*] \
  -region right:[expr {$spine_middle + 1}]-[expr {$spine_top + $east_pin_reach}]
set_io_pin_constraint -pin_names [ports_matching m1_axis_*] \
  -region right:[expr {$spine_bottom - $east_pin_reach}]-[expr {$spine_middle - 1}]

place_pins -hor_layers $edge_pin_layers -ver_layers $link_pin_layer
