# The top's power recovery's reading of every slice pin, on the finished top
# with the slice's timing views at SS and the top's final parasitics, written
# for comparison with the budget census (scripts/slice_pin_gap.py).
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/recovery.tcl
set_propagated_clock [all_clocks]
outputs_at_reference_arrival 0 $port_setup_allowance
set ::slice_frame [read_slice_frame $::env(SLICE_FRAME)]
set count [slice_pins 0]
set channel [open $::env(READING_OUT) w]
puts $channel "pin\tbudget_ps\tfigure_ps"
dict for {name figure} $::slice_pin_start {
  puts $channel [format "%s\t%.3f\t%.3f" $name [dict get $::slice_pin_limits $name] $figure]
}
close $channel
puts "slice pin reading: $count pins written to $::env(READING_OUT)"
