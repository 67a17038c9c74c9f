set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
if {[info exists ::env(MODEL_CASE)] && $::env(MODEL_CASE) ne ""} {
  source $::env(MODEL_CASE)
}

# conditions of the model, for the comparison with the routed top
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

# The router's timer keeps the clock gate's rising arc with SE held at 1,
# where standalone OpenSTA drops it, so the shift model reads the kit's
# Liberty as it stands. The comparison fails where a register, behind a gate
# or not, is left without a clock.
proc clocked {pins} {
  set count 0
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} {
      incr count
    }
  }
  return $count
}
set register_pins [all_registers -clock_pins]
lappend lines "condition registers [llength $register_pins] [clocked $register_pins]"
set register_names [dict create]
foreach pin $register_pins {
  dict set register_names [get_full_name $pin] 1
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gated_pins {}
foreach gate $gates {
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins [get_full_name $gate]/GCLK]] {
    if {[dict exists $register_names [get_full_name $pin]]} {
      lappend gated_pins $pin
    }
  }
}
lappend lines "condition gated_registers [llength $gated_pins] [clocked $gated_pins]"
lappend lines "condition clock_gates [llength $gates]"

set channel [open $reports/${design}_${mode}_${corner}_conditions.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

write_timing_model -library_name ${design}_${mode}_$corner $results/${design}_${mode}_$corner.lib
