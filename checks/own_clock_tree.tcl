source [file join [file dirname [info script]] own_load.tcl]
set out $::env(OWN_OUT)
if {!$::env(OWN_TREE_BUILT)} {
  own_fail "tree: the stage has no clock tree, so arrivals are ideal"
}
own_read_modes func slow

# Arrivals are taken midway between early and late, so the mode's derates cancel out of the lead.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    own_fail "read: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  set sorted [lsort -real $values]
  list $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {sqrt($square / $count)}]
}

# arrival at every flip-flop
set arrivals [dict create]
set count 0
set listing [open $out/arrivals.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*dfr*"] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {[llength $pin] != 1} {
    own_fail "read: [get_full_name $cell] has no CLK pin"
  }
  set arrival [arrival $pin]
  set name [get_full_name $cell]
  puts $listing [format "%.4f %s" $arrival $name]
  set level [expr {[regexp {^(u_part[0-9]+)/} $name -> partition] ? $partition : $own_level}]
  dict lappend arrivals $level $arrival
  dict lappend arrivals all $arrival
  if {[regexp {^(.*?g_bank\[[0-9]+\]\.)} $name -> bank]} {
    dict lappend arrivals bank:$bank $arrival
  }
  incr count
}
close $listing
if {$count == 0} {
  own_fail "read: no flip-flops"
}

set report [open $out/clock_tree.txt w]
puts $report [format "%-40s %6s %8s %8s %8s %8s %8s" group registers min mean max skew sigma]
dict for {group values} $arrivals {
  if {[string match bank:* $group]} continue
  lassign [statistics $values] number low mean high sigma
  puts $report [format "%-40s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $group $number $low $mean $high [expr {$high - $low}] $sigma]
}

# SRAM lead over its bank
set failed 0
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set expected [expr {$own_level eq "icm_top" ? 24 : 4}]
if {[llength $memories] != $expected} {
  own_fail "read: [llength $memories] SRAMs, $expected expected"
}
foreach memory $memories {
  set name [get_full_name $memory]
  set pin [get_pins -of_objects $memory -filter "name == A_CLK"]
  set arrival [arrival $pin]
  if {![regexp {^(.*?g_bank\[[0-9]+\]\.)} $name -> bank] || ![dict exists $arrivals bank:$bank]} {
    puts $report "FAIL early: $name has no bank registers"
    incr failed
    continue
  }
  lassign [statistics [dict get $arrivals bank:$bank]] number low mean
  set lead [expr {$mean - $arrival}]
  set ok [expr {$lead >= 0.4 && $lead <= 0.8}]
  if {!$ok} {
    incr failed
  }
  puts $report [format "%s early: %s clocked at %.3f ns, %.3f ns ahead of the mean of %d registers under %s (%.3f to %.3f ns), 0.4 to 0.8 ns" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $arrival $lead $number $bank $low [lindex [statistics [dict get $arrivals bank:$bank]] 3]]
}
lassign [statistics [dict get $arrivals $own_level]] number low mean high
puts $report [format "%s: %d registers, insertion delay %.3f ns mean and %.3f ns at most, skew %.3f ns; %d failed" $own_level $number $mean $high [expr {$high - $low}] $failed]
close $report
puts "clock tree: $count registers, [llength $memories] SRAMs of $own_level, $failed failed"
exit [expr {$failed > 0}]
