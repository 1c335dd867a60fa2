create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# The BIST controllers hold A_BIST_MEN low outside a run, so the SRAMs' BIST-port checks are off in this mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "lib_pin_name == A_BIST_MEN"]

source [file join [file dirname [info script]] icm_part_ports.sdc]
source [file join [file dirname [info script]] icm_part_allocator.sdc]
