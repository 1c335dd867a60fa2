# timing of one mode on a saved stage, at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built $::env(REPORT_TREE_BUILT)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out $::env(REPORT_OUT)
set mode $::env(REPORT_MODE)
set summary [open $out/$mode.rpt w]
puts $summary "mode $mode"
puts $summary "setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold wns [format %.3f [worst_slack -min]] tns [format %.3f [total_negative_slack -min]]"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $out/${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out/${mode}_hold.rpt
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $memories] > 0} {
  report_checks -path_delay max -scenes slow -through [get_pins -of_objects $memories -filter "direction == output"] -group_path_count 5 -digits 3 > $out/${mode}_memory_read.rpt
  report_checks -path_delay max -scenes slow -to [get_pins -of_objects $memories -filter "direction == input"] -group_path_count 5 -digits 3 > $out/${mode}_memory_write.rpt
}
