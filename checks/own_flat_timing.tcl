source [file join [file dirname [info script]] own_load.tcl]
set corner $::env(OWN_CORNER)
set out $::env(OWN_OUT)
set modes $::env(OWN_MODES)
own_read_modes $modes $corner

set summary [open $out/summary.txt w]
set failed 0
set unannotated [own_unannotated]
if {$unannotated > 0} {
  puts $summary "FAIL parasitics_$corner: $unannotated drivers without parasitics besides tie cells"
  incr failed
}
# Port paths count from the mean clock arrival of all registers, the partitions' included, and are judged as such.
foreach mode $modes {
  set scene ${mode}_$corner
  foreach side {max min} check {setup hold} {
    set paths [concat [find_timing_paths -path_delay $side -scenes $scene -from [all_inputs -no_clocks] -group_path_count 1 -sort_by_slack] \
      [find_timing_paths -path_delay $side -scenes $scene -to [all_outputs] -group_path_count 1 -sort_by_slack]]
    if {[llength $paths] == 0} {
      own_fail "${mode}_${corner}_$check: no timed port path"
    }
    set worst [lindex [lsort -real -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $paths] 0]
    set slack [get_property $worst slack]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$slack < 0.0} {
      incr failed
    }
    puts $summary [format "%s ports_%s: wns %.3f ns, worst %s to %s" $verdict ${mode}_${corner}_$check \
      $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay $side -scenes $scene -from [all_inputs -no_clocks] -group_path_count 5 -digits 3 > $out/${mode}_${check}_inputs.rpt
    report_checks -path_delay $side -scenes $scene -to [all_outputs] -group_path_count 5 -digits 3 > $out/${mode}_${check}_outputs.rpt
  }
}
# register paths on their own, so that their worst is not hidden behind a port's
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

foreach mode $modes {
  set scene ${mode}_$corner
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      own_fail "${mode}_${corner}_$check: no timed path"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set tns [total_negative_slack -$side -scene $scene]
    set failing [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0001]]
    set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
    if {$slack < 0.0} {
      incr failed
    }
    puts $summary [format "%s %s: wns %.3f ns, tns %.3f ns, %d failing endpoints, worst %s to %s" $verdict ${mode}_${corner}_$check \
      $slack $tns $failing [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $out/${mode}_${check}.rpt
  }
}
close $summary
puts "flat timing: [llength $own_partitions] partitions, modes $modes at $corner, $failed failed"
exit [expr {$failed > 0}]
