set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/recovery.tcl

# every logic cell with its master, and whether a path from or to a port
# (other than those held by case analysis) runs through it
set on_port [port_path_insts]
set rows [open $::env(PORT_CELLS_OUT) w]
puts $rows "inst\tmaster\tport_path"
foreach inst [$block getInsts] {
  if {![logic_inst $inst] || [clock_network_inst $inst]} {
    continue
  }
  puts $rows [format "%s\t%s\t%d" [$inst getName] [[$inst getMaster] getName] [dict exists $on_port [$inst getName]]]
}
close $rows
