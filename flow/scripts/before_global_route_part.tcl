# diodes at the partition's ports, and rail stacks at every other stripe of each net
source [file join $::env(FLOW_SCRIPTS) antenna_edges.tcl]
source [file join $::env(FLOW_SCRIPTS) rail_stacks.tcl]
