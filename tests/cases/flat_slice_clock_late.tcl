# Slice 5 gets its clock 150 ps after the other slices and the top, as a gate
# bank branch left unbalanced would give it. The top's paths into the slice's
# port registers then miss hold, which the check must report.
set late_clock_pin [get_pins {g_slice[5].u_slice/clk}]
if {$routed} {
  set driver [get_pins -of_objects [get_nets -of_objects $late_clock_pin] -filter "direction == output"]
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      set_annotated_delay -cell -from $input -to $driver 150
    }
  }
} else {
  set_clock_latency 150 $late_clock_pin
}
