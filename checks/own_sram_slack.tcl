source [file join [file dirname [info script]] own_load.tcl]
set limit 0.4
set out $::env(OWN_OUT)
own_read_modes func slow

set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set expected [expr {$own_level eq "icm_top" ? 24 : 4}]
if {[llength $memories] != $expected} {
  own_fail "read: [llength $memories] SRAMs, $expected expected"
}

set report [open $out/sram_slack.txt w]
set failed 0
set unannotated [own_unannotated]
if {$unannotated > 0} {
  puts $report "FAIL parasitics: $unannotated drivers without parasitics besides tie cells"
  incr failed
}
set worst(write) 1e9
set worst(read) 1e9
foreach memory $memories {
  set name [get_full_name $memory]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $memory] {
    set port [get_property $pin name]
    if {[regexp {^A_(ADDR|DIN|BM)\[|^A_(WEN|MEN|REN)$} $port]} {
      lappend inputs $pin
    } elseif {[regexp {^A_DOUT\[} $port]} {
      lappend outputs $pin
    }
  }
  foreach direction {write read} pins [list $inputs $outputs] {
    if {[llength $pins] == 0} {
      own_fail "read: $name has no functional $direction pins"
    }
    if {$direction eq "write"} {
      set paths [find_timing_paths -path_delay max -scenes func_slow -to $pins -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay max -scenes func_slow -through $pins -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      puts $report "FAIL ${direction}: $name has no timed path"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set worst($direction) [expr {min($worst($direction), $slack)}]
    set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
    if {$slack < $limit} {
      incr failed
    }
    puts $report [format "%s %s: %s %.3f ns, at least %.1f ns, %s to %s" $verdict $direction $name $slack $limit \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report [format "worst into the SRAMs %.3f ns, from DOUT %.3f ns, %d failed" $worst(write) $worst(read) $failed]
close $report

report_checks -path_delay max -scenes func_slow -to [get_pins -of_objects $memories -filter "direction == input"] -group_path_count 5 -digits 3 > $out/sram_write.rpt
report_checks -path_delay max -scenes func_slow -through [get_pins -of_objects $memories -filter "direction == output"] -group_path_count 5 -digits 3 > $out/sram_read.rpt
puts "sram slack: [llength $memories] SRAMs of $own_level, $failed failed"
exit [expr {$failed > 0}]
