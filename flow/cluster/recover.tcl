source flow/cluster/query.tcl
source flow/cluster/channels.tcl
source flow/common/recover.tcl
