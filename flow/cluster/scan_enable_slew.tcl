# The scan enable's nets under sign-off's slew limit.
# The flow times func with the scan enable under case analysis, where its
# nets carry no slew, while sign-off's electrical check reads their slews
# without it. The passes before routing size the scan enable's buffers on
# estimated wires, and once routed one of them left 36 scan flops' enables at
# 329 ps against the 320 ps limit at SS (R36). On sign-off's parasitics and
# without the case analysis, each buffer of the scan enable's tree whose
# loads see more than the limit less the slew margin goes to the next larger
# buffer of its threshold voltage until they do. Returns a map from each
# changed cell to its first master.
proc size_scan_enable {port case_value limit margin} {
  set drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  unset_case_analysis [get_ports $port]
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]

  # the tree's buffers, from the port through buffers only
  set buffers {}
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^BUFx[0-9]+f?_} [get_property $cell ref_name]]} {
          lappend buffers $cell
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }

  set changed {}
  set worst 0.0
  foreach cell $buffers {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    while {1} {
      set slew 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
      set master [get_property $cell ref_name]
      regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> drive vt
      set index [lsearch -exact $drives $drive]
      if {$slew <= $bound || $index < 0 || $index == [llength $drives] - 1} {
        break
      }
      set name [get_full_name $cell]
      if {![dict exists $changed $name]} {
        dict set changed $name $master
      }
      replace_cell $cell [lindex $drives [expr {$index + 1}]]$vt
    }
    set worst [expr {max($worst, $slew)}]
  }
  set_case_analysis $case_value [get_ports $port]
  puts [format "scan enable: %d buffers, %d to a larger drive, worst slew %.1f ps against %.1f ps" \
    [llength $buffers] [dict size $changed] $worst $bound]
  return $changed
}
