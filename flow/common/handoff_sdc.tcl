set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(ORIGIN_OUT)
file mkdir $out
source flow/common/liberty.tcl

# one corner, as sign-off times it
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [kit_library $group $vt $corner]
  }
}
# The SRAMs sit in the slice only. Read at the top, their view would put a
# derate on cells that the top's netlist lacks into its SDC.
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
} else {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
source $::env(TIMER_SETTINGS)
set ::clock_tree_built 1

# Sign-off picks the reference register in a session of this mode and corner
# alone. Its pick, where given, replaces the session's own, which may differ
# among registers that tie at the mean.
set chosen {}
set named {}
if {[info exists ::env(ORIGIN_REFERENCES)]} {
  foreach {clock pin} $::env(ORIGIN_REFERENCES) {
    dict set named $clock $pin
  }
}
proc origin_call {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set own [get_full_name [lindex $args [expr {$at + 1}]]]
    dict set ::chosen $clock $own
    if {[dict exists $::named $clock]} {
      lset args [expr {$at + 1}] [get_pins [dict get $::named $clock]]
    }
  }
  $command {*}$args
}
rename ::set_input_delay ::origin_input_delay
rename ::set_output_delay ::origin_output_delay
proc ::set_input_delay {args} {
  origin_call ::origin_input_delay {*}$args
}
proc ::set_output_delay {args} {
  origin_call ::origin_output_delay {*}$args
}
tee -variable messages "read_sdc $::env(SDC_FILE)"
if {[regexp -line {^.*not found.*$} $messages missing]} {
  error "constraints name an object that the design lacks: $missing"
}
set_propagated_clock [all_clocks]
foreach clock [dict keys $named] {
  if {![dict exists $chosen $clock]} {
    error "no port budget of $clock counts from a register"
  }
}

# the mean arrival and each register's clock pin on the rising edge
proc rising_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set rows [open $out/${design}_origin_${mode}_$corner.tsv w]
puts $rows "# $design mode $mode corner $corner, times in ps after the clock's rising edge at its port"
puts $rows "clock\tmean_ps\tregisters\tearliest_ps\tearliest_pin\tlatest_ps\tlatest_pin\treference_pin\treference_early_ps\treference_late_ps\treference_midway_ps\town_pin\town_midway_ps"
foreach clock [lsort [dict keys $chosen]] {
  set mean [mean_clock_arrival $clock]
  set pins [rising_registers $clock]
  if {![llength $pins]} {
    error "$clock clocks no register on its rising edge"
  }
  set earliest ""
  set latest ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  set own [get_pins [dict get $chosen $clock]]
  set reference [expr {[dict exists $named $clock] ? [get_pins [dict get $named $clock]] : $own}]
  set reference_early [get_property $reference arrival_min_rise]
  set reference_late [get_property $reference arrival_max_rise]
  set own_midway [expr {([get_property $own arrival_min_rise] + [get_property $own arrival_max_rise]) / 2}]
  puts $rows [format "%s\t%.3f\t%d\t%.3f\t%s\t%.3f\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%.3f" $clock $mean [llength $pins] \
    {*}$earliest {*}$latest [get_full_name $reference] $reference_early $reference_late \
    [expr {($reference_early + $reference_late) / 2}] [get_full_name $own] $own_midway]
}
close $rows

# The hand-off SDC leaves out the input drivers, so that a user's own drivers
# set the transitions at the ports.
set written $out/${design}_${mode}_$corner.full.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set kept {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command ""
}
set channel [open $out/${design}_${mode}_$corner.sdc w]
puts -nonewline $channel [string trimright $kept "\n"]
puts $channel ""
close $channel
puts "$design $mode $corner: [dict size $chosen] clocks, SDC and origin in $out"
