# Netlist and SPEF of a placed level, from one read of its database, so that
# the two always name the same nets. The parasitics are estimated from the
# placement and stand in for extracted ones until the level is routed.
source flow/common/open.tcl

file mkdir [file dirname $::env(PLACED_NETLIST)]
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog -remove_cells [list $tap_master] $::env(PLACED_NETLIST)
