# The clock-gating check must fail on this netlist edit. In the slice, the
# flops behind the prefix network's gates are clocked from the clk port
# directly. At the top, two buffers are put ahead of slice 0's gate, which
# then stands two levels further from the port.
if {$level eq "gba_slice"} {
  set clock_net [get_nets clk]
  foreach cell [get_cells *] {
    if {![regexp {^(DFF|SDF)} [ref $cell]]} {
      continue
    }
    set clock [clock_pin $cell]
    set behind_prefix_gate 0
    foreach path_cell [lindex [clock_path $clock] 0] {
      if {[is_gate $path_cell] && [string match u_prefix.* [get_full_name $path_cell]]} {
        set behind_prefix_gate 1
      }
    }
    if {$behind_prefix_gate} {
      set pin_name [get_full_name $clock]
      disconnect_pin [get_full_name [get_nets -of_objects $clock]] $pin_name
      connect_pin $clock_net $pin_name
    }
  }
} else {
  set gate {}
  foreach path_cell [lindex [clock_path [get_pins {g_slice\[0\].u_slice/clk}]] 0] {
    if {[is_gate $path_cell]} {
      set gate $path_cell
    }
  }
  set gate_clock [get_full_name [clock_pin $gate]]
  set root_net [get_full_name [get_nets -of_objects [get_pins $gate_clock]]]
  disconnect_pin $root_net $gate_clock
  make_instance case_buffer_first BUFx4_ASAP7_75t_R
  make_instance case_buffer_second BUFx4_ASAP7_75t_R
  make_net case_net_first
  make_net case_net_second
  connect_pin $root_net case_buffer_first/A
  connect_pin case_net_first case_buffer_first/Y
  connect_pin case_net_first case_buffer_second/A
  connect_pin case_net_second case_buffer_second/Y
  connect_pin case_net_second $gate_clock
}
