# drivers and loads
if {![info exists timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# slow-corner limits of the kit
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# One set of budgets holds in all four positions: maximum delays come from the farthest partition, minimum delays from the nearest, as placed at the top.

# west side: station, configuration, BIST sequencer and credit registers of the top
set west_inputs [get_ports {rst_n req_valid* req_data* cfg_* mbist_hold mbist_run mbist_inject*}]
set west_outputs [get_ports {req_credit* mbist_drained mbist_done mbist_fail*}]
set_input_delay {*}$outside -max 3.5 $west_inputs
set_input_delay {*}$outside -min 0.1 $west_inputs
set_output_delay {*}$outside -max 3.0 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# east side: egress, allocator slices and the test pins
set east_inputs [get_ports {rsp_ready alloc_valid* alloc_index* scan_en scan_in*}]
set east_outputs [get_ports {rsp_valid rsp_data* alloc_take* rel_valid* rel_index* scan_out*}]
set_input_delay {*}$outside -max 3.5 $east_inputs
set_input_delay {*}$outside -min 0.1 $east_inputs
set_output_delay {*}$outside -max 3.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
