# The slice's frame for the top: the register that the port budgets count
# from, its clock arrival after the clock port, and each port's budgets and
# the slice's own setup and hold slack through it, in one mode and corner of
# the routed slice, as the top's power recovery and hold repair read them
# (specification, Setup margin of the power recovery, and Slice budgets).
# Output budgets count from the reference register's arrival as sign-off
# reads them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FRAME_MODE)
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# The budgets as the constraints set them, from the calls that the port
# budgets' procedures recorded, with their reference pin.
set reference ""
set budgets {}
foreach kind {late_inputs held_inputs outputs} {
  dict for {key call} [set ::port_budgets::$kind] {
    lassign [::port_budgets::parse $call] clock pin side value ports
    if {$reference eq ""} {
      set reference $pin
    } elseif {$pin ne $reference} {
      error "port budgets count from $reference and $pin"
    }
    foreach port [get_ports $ports] {
      dict set budgets [get_full_name $port] [string range $side 1 end] $value
    }
  }
}
if {$reference eq ""} {
  error "no port budget counts from a register"
}
if {![dict size $budgets]} {
  error "no port budget read"
}
outputs_at_reference_arrival

# where the slice's own tree begins: the inputs on the clock port's net
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set starts [get_pins -of_objects [get_nets -of_objects $clock_port] -filter "direction == input"]
if {![llength $starts]} {
  error "nothing loads the clock port [get_full_name $clock_port]"
}
set start_late [tcl::mathfunc::max {*}[lmap pin $starts {get_property $pin arrival_max_rise}]]
set start_early [tcl::mathfunc::min {*}[lmap pin $starts {get_property $pin arrival_min_rise}]]
set reference_pin [get_pins $reference]
set reference_late [get_property $reference_pin arrival_max_rise]
set reference_early [get_property $reference_pin arrival_min_rise]

# the setup uncertainty, as an output port's path counts it
set outputs [lsort [lmap port [get_ports -filter "direction == output"] {
  expr {[dict exists $budgets [get_full_name $port]] ? [get_full_name $port] : [continue]}
}]]
if {![llength $outputs]} {
  error "no output port has a budget"
}
with_output_to_variable text {
  report_checks -to [get_ports [lindex $outputs 0]] -path_delay max -format full -digits 4
}
if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $text -> uncertainty]} {
  error "no clock uncertainty on the path to [lindex $outputs 0]"
}
set uncertainty [expr {-$uncertainty}]

set frame [open $results/${design}_frame_$::env(FRAME_MODE)_$corner.tsv w]
puts $frame "# mode $::env(FRAME_MODE) corner $corner reference [get_full_name $reference_pin]"
puts $frame "reference\tlate_ps\tearly_ps\ttree_late_ps\ttree_early_ps\tperiod_ps\tsetup_uncertainty_ps"
puts $frame [format "reference\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $reference_late $reference_early $start_late $start_early \
  [get_property [lindex [all_clocks] 0] period] $uncertainty]
puts $frame "port\tdirection\tmax_ps\tmin_ps\tsetup_slack_ps\thold_slack_ps"
foreach port [lsort [dict keys $budgets]] {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    if {![dict exists $budgets $port $side]} {
      error "$port has no $side budget"
    }
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property [get_ports $port] $property]
    lappend slacks [expr {$slack eq "" || abs($slack) > 1e9 ? "untimed" : [format %.4f $slack]}]
  }
  puts $frame [format "%s\t%s\t%s\t%s\t%s\t%s" $port $direction [dict get $budgets $port max] [dict get $budgets $port min] {*}$slacks]
}
close $frame
puts [format "frame: %s at %.1f ps late and %.1f ps early, the tree from %.1f and %.1f ps, %d ports" \
  [get_full_name $reference_pin] $reference_late $reference_early $start_late $start_early [dict size $budgets]]
