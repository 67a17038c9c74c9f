source flow/common/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# times as the timing model gives them, from the clock port's edge and
# without uncertainty
set_clock_uncertainty 0 [all_clocks]

set links [get_ports -filter "direction == input" link*]
set streams [get_ports -filter "direction == output" m*_axis_*]
set_input_delay 0 -clock clk $links
set_output_delay 0 -clock clk $streams
set_load $::env(PORT_LOAD_FF) $streams
set period [get_property [get_clocks clk] period]

set lines {}
foreach port $links {
  set name [get_full_name $port]
  lappend lines "$name setup [expr {$period - [get_property $port slack_max_rise]}] [expr {$period - [get_property $port slack_max_fall]}]"
  lappend lines "$name hold [expr {-[get_property $port slack_min_rise]}] [expr {-[get_property $port slack_min_fall]}]"
}

# The model holds the derates in its setup and hold checks, where a user's
# derates do not reach, and leaves them out of its clock to output and
# insertion delays, which a user's derates scale.
unset_timing_derate
foreach port $streams {
  set name [get_full_name $port]
  lappend lines "$name clock_to_output_max [expr {$period - [get_property $port slack_max_rise]}] [expr {$period - [get_property $port slack_max_fall]}]"
  lappend lines "$name clock_to_output_min [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}

# insertion delay to every register, inside the slices too
foreach clock {clk pclk} {
  with_output_to_variable report {report_clock_latency -include_internal_latency -clock $clock}
  set latencies {}
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\n.*?\\n\\s*(\\S+)\\s+(\\S+) latency\\n" $report -> early late]} {
      error "no $edge latency of $clock in:\n$report"
    }
    lappend latencies [list $early $late]
  }
  lappend lines "$clock clock_tree_min [lindex $latencies 0 0] [lindex $latencies 1 0]"
  lappend lines "$clock clock_tree_max [lindex $latencies 0 1] [lindex $latencies 1 1]"
}

set channel [open $::env(PORT_TIMING) w]
puts $channel [join $lines "\n"]
close $channel
puts "[llength $lines] port figures at $corner in $::env(PORT_TIMING)"
