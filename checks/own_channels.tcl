foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(OWN_CHANNEL_LIMIT)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icm_part"} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      puts "FAIL read: [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend partitions [list [$box yMin] [$inst getName] [$box xMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 4} {
  puts "FAIL read: [llength $partitions] partitions, 4 expected"
  exit 1
}

# nearest partition above
set failed 0
set channels 0
set partitions [lsort -integer -index 0 $partitions]
foreach lower [lrange $partitions 0 end-1] {
  lassign $lower bottom name left right top
  set above ""
  foreach upper $partitions {
    lassign $upper other_bottom other_name other_left other_right
    if {$other_name eq $name || $other_bottom < $top || $other_right <= $left || $other_left >= $right} continue
    if {$above eq "" || $other_bottom < [lindex $above 0]} {
      set above $upper
    }
  }
  if {$above eq ""} {
    puts "FAIL channel: nothing stands above $name"
    incr failed
    continue
  }
  set gap [expr {double([lindex $above 0] - $top) / $dbu}]
  incr channels
  set ok [expr {$gap >= 0.0 && $gap <= $limit}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s channel: %.2f um between %s and %s, at most %s um" [expr {$ok ? "PASS" : "FAIL"}] $gap $name [lindex $above 1] $limit]
}
foreach first $partitions {
  foreach second $partitions {
    lassign $first bottom name left right top
    lassign $second other_bottom other_name other_left other_right other_top
    if {$name < $other_name && $bottom < $other_top && $other_bottom < $top && $left < $other_right && $other_left < $right} {
      puts "FAIL overlap: $name and $other_name overlap"
      incr failed
    }
  }
}
if {$channels != 3} {
  puts "FAIL stack: $channels channels, 3 expected"
  incr failed
}
puts "channels: $channels measured, $failed failed"
exit [expr {$failed > 0}]
