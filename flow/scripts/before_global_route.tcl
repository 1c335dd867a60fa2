# diodes at the partition edges, then the routing room of the corridor and the channels
source [file join $::env(FLOW_SCRIPTS) antenna_edges.tcl]
source [file join $::env(FLOW_SCRIPTS) route_regions.tcl]
