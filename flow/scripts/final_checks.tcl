# slack of each corner on the extracted parasitics
set reports $::env(REPORTS_DIR)
set summary [open $reports/6_final_timing.rpt w]
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    puts $summary [format "%s %s wns %.3f tns %.3f" $check $corner [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
}
close $summary

check_setup -verbose -unconstrained_endpoints > $reports/6_final_unconstrained.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
