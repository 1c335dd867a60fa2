# Allocator outputs, budget taken from the routed top.
# The allocator slices at the top take more of the cycle after a partition's alloc_take pin than the plan's east-side
# budget of 3.5 ns: the routed top presents up to 5.061 ns there (run 022-signoff). The partition's routed-stage ECO and
# its sign-off hold these outputs to 5.2 ns, so that they leave the partition early enough for the slice's count. The
# flow's own layout is built on the plan's budgets, which icm_part_ports.sdc sets; this file follows it and wins for
# these pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set allocator_outputs [get_ports {alloc_take*}]
set_output_delay {*}$outside -max 5.2 $allocator_outputs
