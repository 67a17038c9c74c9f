set platform $::env(PLATFORM_DIR)
source flow/common/liberty.tcl
source scripts/budget_groups.tcl
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set budget_out $::env(BUDGET_OUT)
file mkdir [file dirname $budget_out]

# libraries, clock gates as in flat timing
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [kit_library $group $vt $corner]
  }
  read_sequential_library $vt $corner [file rootname $budget_out]_liberty
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(BUDGET_DB)
read_spef [string map [list @CORNER@ $corner] $::env(BUDGET_SPEF)]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode

# joined gate inputs one by one and output budgets from their reference pin's
# arrival, as sign-off reads them
if {![info exists ::env(TIMER_SETTINGS)]} {
  error "TIMER_SETTINGS names no timer settings"
}
source $::env(TIMER_SETTINGS)
source flow/common/port_budgets.tcl

# Each budget is recorded as the constraints set it. With a reference pin
# named, the budgets count from that register, the one that the slice's
# sign-off chose among those that tie at the mean arrival.
set census_budgets {}
set reference ""
if {[info exists ::env(BUDGET_REFERENCE)] && $::env(BUDGET_REFERENCE) ne ""} {
  set reference [get_pins $::env(BUDGET_REFERENCE)]
}
proc budget_call {command args} {
  set side [expr {"-min" in $args ? "min" : "max"}]
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0 && $::reference ne ""} {
    lset args [expr {$at + 1}] $::reference
  }
  set value ""
  set skip 0
  foreach word [lrange $args 0 end-1] {
    if {$skip} {
      set skip 0
      continue
    }
    if {$word in {-clock -reference_pin}} {
      set skip 1
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      set value $word
    }
  }
  foreach port [get_ports [lindex $args end]] {
    dict set ::census_budgets [get_full_name $port] $side $value
  }
  $command {*}$args
}
rename ::set_input_delay ::budget_input_delay
rename ::set_output_delay ::budget_output_delay
proc ::set_input_delay {args} {
  budget_call ::budget_input_delay {*}$args
}
proc ::set_output_delay {args} {
  budget_call ::budget_output_delay {*}$args
}
read_sdc constraints/gba_slice.sdc
set_propagated_clock [all_clocks]
outputs_at_reference_arrival

# the slice's own slack through every port
set rows [open $budget_out w]
puts $rows "port\tdirection\tgroup\tbudget_max_ps\tbudget_min_ps\tsetup_ps\thold_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name eq "clk" || $direction ni {input output}} {
    continue
  }
  set line [list $name $direction [budget_group $name]]
  foreach side {max min} {
    lappend line [expr {[dict exists $census_budgets $name $side] ? [dict get $census_budgets $name $side] : "none"}]
  }
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend line [expr {$slack eq "" || abs($slack) > 1e9 ? "untimed" : [format %.3f $slack]}]
  }
  puts $rows [join $line "\t"]
}
close $rows
puts "budget census: slice ports at $mode $corner, reference [expr {$reference eq "" ? "the session's own" : $::env(BUDGET_REFERENCE)}]"
