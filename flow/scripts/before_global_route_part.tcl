# diodes at the partition's ports, and rail stacks at one stripe of each net in ROUTE_RAIL_STACK_STRIDE
source [file join $::env(FLOW_SCRIPTS) antenna_edges.tcl]
source [file join $::env(FLOW_SCRIPTS) rail_stacks.tcl]
