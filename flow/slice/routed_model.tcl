set ::clock_tree_built 1
source flow/common/open.tcl
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
