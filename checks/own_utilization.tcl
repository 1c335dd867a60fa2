foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set start $::env(OWN_START_UTILIZATION)

# planned outline, from the outline row of the plan's floorplan table (partition column first)
set plan [open $::env(OWN_PLAN)]
set row [lsearch -inline -regexp [split [read $plan] "\n"] {^outline\s}]
close $plan
set outlines [regexp -all -inline {([0-9,.]+) x ([0-9,.]+) um} $row]
if {[llength $outlines] != 6} {
  puts "FAIL read: no outline of both levels in the plan's row '$row'"
  exit 1
}
set column [expr {$level eq "icm_part" ? 0 : 3}]
set plan_width [string map {, ""} [lindex $outlines [expr {$column + 1}]]]
set plan_height [string map {, ""} [lindex $outlines [expr {$column + 2}]]]

set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^sg13g2_(fill|decap)_} $name]} {
    incr fill
  } elseif {$name eq "icm_part"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= 0.0} {
  puts "FAIL read: $cells cells in a core of $core_area um2"
  exit 1
}
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]

set failed 0
proc verdict {ok item text} {
  upvar #0 failed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} {
    incr failed
  }
}
puts [format "%s: %d cells %.0f um2, SRAMs %.0f um2, partitions %.0f um2, %d fill and decap cells left out, core %.0f um2" \
  $level $cells $cell_area $macro_area $partition_area $fill $core_area]
if {$partition_area > 0.0} {
  set strips [expr {$core_area - $partition_area}]
  puts [format "%s: strips %.1f%% (cells and SRAMs over the core outside the partitions)" $level [expr {100.0 * ($cell_area + $macro_area) / $strips}]]
}
verdict [expr {$utilization >= $start}] utilization [format "%.1f%% of the core, %+.1f points from the starting %.0f%%, at least %.0f%%" \
  $utilization [expr {$utilization - $start}] $start $start]
verdict [expr {abs($width - $plan_width) < 1.0 && abs($height - $plan_height) < 1.0}] outline [format "die %.2f x %.2f um (%.3f mm2), planned %s x %s um" \
  $width $height [expr {$width * $height / 1e6}] $plan_width $plan_height]
puts "$level: $failed failed"
exit [expr {$failed > 0}]
