set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
if {[info exists ::env(MODEL_CASE)] && $::env(MODEL_CASE) ne ""} {
  source $::env(MODEL_CASE)
}
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
