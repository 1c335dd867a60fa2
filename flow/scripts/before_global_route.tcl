# diodes at the partition edges, and fewer supply stacks in the west strip
source [file join $::env(FLOW_SCRIPTS) antenna_edges.tcl]
source [file join $::env(FLOW_SCRIPTS) strip_stacks.tcl]

# The paths out of the partitions stay out of hold repair until their clocks are balanced after routing.
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == icm_part" *] -filter "direction == output"]
set_false_path -hold -through $partition_outputs
