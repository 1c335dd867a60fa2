# setup repair after placement, ahead of the clock tree
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0.0 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports at the slow corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/3_place_wns.rpt
report_tns -max -digits 3 >> $reports/3_place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/3_place_wns.rpt
report_tns -min -digits 3 >> $reports/3_place_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/3_place_paths.rpt
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == output"] -group_path_count 10 -digits 3 > $reports/3_place_memory_paths.rpt
