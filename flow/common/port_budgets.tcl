namespace eval port_budgets {
  variable outputs {}
  variable held_inputs {}
  variable late_inputs {}
}

proc ::port_budgets::parse {call} {
  set clock ""
  set reference ""
  set side ""
  set words {}
  for {set index 0} {$index < [llength $call]} {incr index} {
    set word [lindex $call $index]
    switch -- $word {
      -clock { set clock [lindex $call [incr index]] }
      -reference_pin { set reference [lindex $call [incr index]] }
      -max - -min { set side $word }
      -add_delay {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "output budget with $word is not converted: $call"
        }
        lappend words $word
      }
    }
  }
  if {$clock eq "" || $side eq "" || [llength $words] != 2} {
    error "output budget not understood: $call"
  }
  lassign $words value ports
  return [list $clock $reference $side $value $ports]
}

# The router's timer takes a reference pin's clock as a capture path, early
# for setup and late for hold, with reconvergence credit. Sign-off takes the
# pin's late arrival for setup and its early arrival for hold, so the routed
# stages record each such budget as the constraints set it, and once the tree
# is propagated set it again against the ideal clock, moved by that arrival.
# A later budget for the same clock, side and ports replaces an earlier one.
# Minimum input budgets against a reference pin are recorded too, for the
# allowance of the routed hold pass.
if {[info commands ::port_budgets::constraint] eq ""} {
  rename ::set_output_delay ::port_budgets::constraint
  proc ::set_output_delay {args} {
    if {"-reference_pin" in $args} {
      lassign [::port_budgets::parse $args] clock - side - ports
      set names [lsort [lmap port [get_ports $ports] {get_full_name $port}]]
      dict set ::port_budgets::outputs [list [get_name [get_clocks $clock]] $side $names] $args
    }
    ::port_budgets::constraint {*}$args
  }
  rename ::set_input_delay ::port_budgets::input_constraint
  proc ::set_input_delay {args} {
    if {"-reference_pin" in $args} {
      lassign [::port_budgets::parse $args] clock - side - ports
      set names [lsort [lmap port [get_ports $ports] {get_full_name $port}]]
      set kind [expr {$side eq "-min" ? "held_inputs" : "late_inputs"}]
      dict set ::port_budgets::$kind [list [get_name [get_clocks $clock]] $side $names] $args
    }
    ::port_budgets::input_constraint {*}$args
  }
}

# With an allowance, every minimum budget against a reference pin is counted
# that much earlier, inputs and outputs. The allowance is a number, or a list
# of clocks and the number for each. With a setup allowance, every maximum
# budget against a reference pin is that much larger, so that the paths from
# and to the ports keep that much more setup than the stage's margin.
proc budget_allowance {allowance clock} {
  if {[llength $allowance] == 1} {
    return $allowance
  }
  if {![dict exists $allowance $clock]} {
    error "no port budget allowance for the clock $clock"
  }
  return [dict get $allowance $clock]
}

proc outputs_at_reference_arrival {{allowance 0} {setup_allowance 0}} {
  set budgets {}
  foreach call [dict values $::port_budgets::outputs] {
    lassign [::port_budgets::parse $call] clock reference side value ports
    set property [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set arrival [get_property [lindex [get_pins $reference] 0] $property]
    set delay [expr {$value - $arrival}]
    if {$side eq "-min"} {
      set delay [expr {$delay - [budget_allowance $allowance $clock]}]
    } else {
      set delay [expr {$delay + [budget_allowance $setup_allowance $clock]}]
    }
    lappend budgets [list $clock $side $delay $ports]
  }
  foreach budget $budgets {
    lassign $budget clock side delay ports
    unset_output_delay $side -clock $clock $ports
  }
  foreach budget $budgets {
    lassign $budget clock side delay ports
    ::port_budgets::constraint -clock $clock $side -add_delay $delay $ports
  }
  set ::port_budgets::outputs {}
  if {$allowance ne "0"} {
    foreach call [dict values $::port_budgets::held_inputs] {
      lassign [::port_budgets::parse $call] clock reference side value ports
      unset_input_delay -min -clock $clock $ports
      ::port_budgets::input_constraint -clock $clock -reference_pin $reference -min -add_delay \
        [expr {$value - [budget_allowance $allowance $clock]}] $ports
    }
  }
  set ::port_budgets::held_inputs {}
  if {$setup_allowance ne "0"} {
    foreach call [dict values $::port_budgets::late_inputs] {
      lassign [::port_budgets::parse $call] clock reference side value ports
      unset_input_delay -max -clock $clock $ports
      ::port_budgets::input_constraint -clock $clock -reference_pin $reference -max -add_delay \
        [expr {$value + [budget_allowance $setup_allowance $clock]}] $ports
    }
  }
  set ::port_budgets::late_inputs {}
  return [llength $budgets]
}
