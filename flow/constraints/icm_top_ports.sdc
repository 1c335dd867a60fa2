# drivers and loads
if {![info exists timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# slow-corner limits of the kit
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge: port transport layers, host command engine and task management
set_input_delay {*}$outside -max 2.7 [get_ports {req_valid* req_data*}]
set_input_delay {*}$outside -min 0.1 [get_ports {req_valid* req_data*}]
set_output_delay {*}$outside -max 2.7 [get_ports req_credit*]
set_output_delay {*}$outside -min 0.0 [get_ports req_credit*]

# east edge: dispatch and completion engine
set_input_delay {*}$outside -max 3.3 [get_ports rsp_ready*]
set_input_delay {*}$outside -min 0.1 [get_ports rsp_ready*]
set_output_delay {*}$outside -max 3.3 [get_ports {rsp_valid* rsp_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rsp_valid* rsp_data*}]

# south edge: tester and boot pins
set south_inputs [get_ports {rst_n scan_en test_mode scan_in* mbist_start}]
set south_outputs [get_ports {scan_out* mbist_done mbist_fail*}]
set_input_delay {*}$outside -max 2.7 $south_inputs
set_input_delay {*}$outside -min 0.1 $south_inputs
set_output_delay {*}$outside -max 2.7 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# rst_n is asynchronous to clk. Its release reaches the registers only through the reset synchronizer, and in test mode the tester holds it still around every edge, so it has no hold check. Its assertion must clear every register well within the shortest reset of four cycles of the mode's clock, so it is bounded to two.
set_max_delay [expr {2 * [get_property [get_clocks clk] period]}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
