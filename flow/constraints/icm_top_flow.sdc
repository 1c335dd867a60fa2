# Synthesis and layout repair time the paths of every mode at once, the shift paths at the functional period.
create_clock -name clk -period 6.667 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test_mode is static outside the tester, and its one path in shift mode, the reset bypass, has its own bound.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] icm_top_ports.sdc]

# scan_en is held at 0 in the functional and BIST modes and changes only between shift and capture, at the 40 ns tester clock of shift mode.
# Its paths get six functional cycles to settle, with the hold check left at the launching edge.
set_multicycle_path 6 -setup -from [get_ports scan_en]
set_multicycle_path 5 -hold -from [get_ports scan_en]
