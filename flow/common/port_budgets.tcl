# output budgets against a reference pin
# The router's timer takes a reference pin's clock as a capture path, early
# for setup and late for hold, with reconvergence credit. Sign-off takes the
# pin's late arrival for setup and its early arrival for hold, so the routed
# stages record each such budget as the constraints set it, and once the tree
# is propagated set it again against the ideal clock, moved by that arrival.
namespace eval port_budgets {
  variable outputs {}
}
if {[info commands ::port_budgets::constraint] eq ""} {
  rename ::set_output_delay ::port_budgets::constraint
  proc ::set_output_delay {args} {
    if {"-reference_pin" in $args} {
      lappend ::port_budgets::outputs $args
    }
    ::port_budgets::constraint {*}$args
  }
}

proc outputs_at_reference_arrival {} {
  set budgets {}
  foreach call $::port_budgets::outputs {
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
          if {[string match -* $word]} {
            error "output budget with $word is not converted: $call"
          }
          lappend words $word
        }
      }
    }
    lassign $words value ports
    if {$clock eq "" || $side eq "" || [llength $words] != 2} {
      error "output budget not understood: $call"
    }
    set property [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set arrival [get_property [lindex [get_pins $reference] 0] $property]
    set delay [expr {$value - $arrival}]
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
  return [llength $budgets]
}
