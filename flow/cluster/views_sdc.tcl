# The views are timed without the SDC's input drivers, which a timing model
# would otherwise count into every arc from an input.
set constraints [open $::env(SDC_FILE)]
set kept {}
set command ""
foreach line [split [read $constraints] "\n"] {
  append command $line "\n"
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    append kept $command
  }
  set command ""
}
close $constraints
file mkdir $::env(RESULTS)
set ::env(SDC_FILE) $::env(RESULTS)/$::env(DESIGN)_views.sdc
set filtered [open $::env(SDC_FILE) w]
puts -nonewline $filtered $kept
close $filtered

# The hand-off SDC of the mode is the filtered one as read on the routed
# tree, with every port budget counted from the register that it names.
set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
set mode $::env(SIGNOFF_MODE)
write_sdc -no_timestamp $results/${design}_$mode.sdc
