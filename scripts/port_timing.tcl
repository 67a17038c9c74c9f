# The routed top is timed with the timer settings of the model's session,
# which open.tcl applies from the clock tree on. Without them two inputs of one
# gate on one net switch together, and penable and psel read 4 ps slower.
set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# conditions of the session, which the model's must match
set mode $::env(SIGNOFF_MODE)
set lines [list "condition mode $mode"]
with_output_to_variable constant {report_constant [get_ports scan_en]}
if {![regexp -line {^scan_en\s+(\S+)} $constant -> scan_en]} {
  error "no logic value of scan_en in:\n$constant"
}
lappend lines "condition scan_en $scan_en"
foreach clock [all_clocks] {
  lappend lines "condition period [get_name $clock] [get_property $clock period]"
}

# times as the timing model gives them, from the clock port's edge and
# without uncertainty
set_clock_uncertainty 0 [all_clocks]

# In func the comparison keeps to the links, the streams and the insertion
# delays, the figures that the integration notes give. In shift it takes
# every port that is not a clock.
if {$mode eq "func"} {
  lappend lines "condition scope links and streams"
  set inputs [get_ports -filter "direction == input" link*]
  set outputs [get_ports -filter "direction == output" m*_axis_*]
} else {
  lappend lines "condition scope every port"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output" *]
}

# Each port is timed on the clock of its delays in the SDC, an output on the
# clock that launches it. A port that no clock reaches is held constant and
# written as untimed. The delays are set once every port's clock is known,
# since each change sends the timer over the design again.
proc port_clock {port} {
  set domains [get_property $port clock_domains]
  if {[llength $domains] > 1} {
    error "[get_full_name $port] is timed on [llength $domains] clocks"
  }
  if {[llength $domains] == 0} {
    return -
  }
  return [get_name [lindex $domains 0]]
}

set input_clocks [lmap port $inputs {port_clock $port}]
set output_clocks [lmap port $outputs {port_clock $port}]
set groups [dict create]
foreach port $inputs clock $input_clocks {
  dict lappend groups "set_input_delay $clock" $port
}
foreach port $outputs clock $output_clocks {
  dict lappend groups "set_output_delay $clock" $port
}
dict for {key ports} $groups {
  lassign $key command clock
  if {$clock ne "-"} {
    $command 0 -clock $clock $ports
  }
}
set_load $::env(PORT_LOAD_FF) $outputs

proc period {clock} {
  if {$clock eq "-"} {
    return 0
  }
  return [get_property [get_clocks $clock] period]
}

foreach port $inputs clock $input_clocks {
  set name [get_full_name $port]
  set period [period $clock]
  lappend lines "$name setup $clock [expr {$period - [get_property $port slack_max_rise]}] [expr {$period - [get_property $port slack_max_fall]}]"
  lappend lines "$name hold $clock [expr {-[get_property $port slack_min_rise]}] [expr {-[get_property $port slack_min_fall]}]"
}

# The model holds the derates in its setup and hold checks, where a user's
# derates do not reach, and leaves them out of its clock to output and
# insertion delays, which a user's derates scale.
unset_timing_derate
foreach port $outputs clock $output_clocks {
  set name [get_full_name $port]
  set period [period $clock]
  lappend lines "$name clock_to_output_max $clock [expr {$period - [get_property $port slack_max_rise]}] [expr {$period - [get_property $port slack_max_fall]}]"
  lappend lines "$name clock_to_output_min $clock [get_property $port slack_min_rise] [get_property $port slack_min_fall]"
}

# insertion delay to every register, inside the slices too
foreach clock [all_clocks] {
  set clock [get_name $clock]
  with_output_to_variable report {report_clock_latency -include_internal_latency -clock $clock}
  set latencies {}
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\n.*?\\n\\s*(\\S+)\\s+(\\S+) latency\\n" $report -> early late]} {
      error "no $edge latency of $clock in:\n$report"
    }
    lappend latencies [list $early $late]
  }
  lappend lines "$clock clock_tree_min $clock [lindex $latencies 0 0] [lindex $latencies 1 0]"
  lappend lines "$clock clock_tree_max $clock [lindex $latencies 0 1] [lindex $latencies 1 1]"
}

set channel [open $::env(PORT_TIMING) w]
puts $channel [join $lines "\n"]
close $channel
puts "[llength $lines] lines of port timing in $mode at $corner in $::env(PORT_TIMING)"
