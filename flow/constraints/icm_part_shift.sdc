create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan enable is held high in shift mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] icm_part_ports.sdc]
source [file join [file dirname [info script]] icm_part_allocator.sdc]
