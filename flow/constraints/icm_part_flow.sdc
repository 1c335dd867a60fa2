# Synthesis and layout repair time the paths of every mode at once, the shift paths at the functional period.
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05


source [file join [file dirname [info script]] icm_part_ports.sdc]
