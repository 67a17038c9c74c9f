source flow/common/open.tcl

file mkdir [file dirname $::env(PLACED_NETLIST)]
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog -remove_cells [list $tap_master] $::env(PLACED_NETLIST)
