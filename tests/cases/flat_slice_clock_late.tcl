# Slice 5 gets its clock 150 ps after the other slices and the top, as a gate
# bank branch left unbalanced would give it. The top's paths into the slice's
# port registers then miss hold, which the check must report.
set late_clock_pin [get_pins {g_slice[5].u_slice/clk}]
if {$routed} {
  # the router's timer takes no annotated delay, so the branch's last buffer is
  # derated to about 150 ps
  set driver [get_pins -of_objects [get_nets -of_objects $late_clock_pin] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set_timing_derate -cell_delay -early 7.0 $buffer
  set_timing_derate -cell_delay -late 7.0 $buffer
} else {
  set_clock_latency 150 $late_clock_pin
}
