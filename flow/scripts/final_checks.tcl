# slack of each corner on the extracted parasitics
set reports $::env(REPORTS_DIR)
set summary [open $reports/6_final_checks.rpt w]
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    puts $summary [format "%s %s wns %.3f tns %.3f" $check $corner [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
}

# SRAM clock lead over its bank's register mean at the slow corner, now on extracted parasitics
source [file join [file dirname [info script]] memory_clock.tcl]
lassign $::env(MEMORY_CLOCK_EARLY) least_early most_early
set total 0.0
set count 0
set bank_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^(RM_IHPSG13_|icm_part$)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin slow]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
    if {[regexp {^(.*?g_bank\[[0-9]+\]\.)} [get_full_name $pin] -> bank]} {
      dict lappend bank_arrivals $bank $arrival
    }
  }
}
set registers [expr {$count ? $total / $count : 0.0}]
puts $summary [format "register mean latency %.3f ns over %d registers (slow)" $registers $count]
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  set arrival [clock_arrival [get_pins -of_objects $memory -filter "lib_pin_name == A_CLK"] slow]
  if {$arrival eq "" || !$count} {
    puts $summary "memory clock [get_full_name $memory] unparsed"
    continue
  }
  # the lead counts from the registers of the SRAM's own bank
  set mean $registers
  if {[regexp {^(.*?g_bank\[[0-9]+\]\.)} [get_full_name $memory] -> bank] && [dict exists $bank_arrivals $bank]} {
    set mean [expr {[tcl::mathop::+ {*}[dict get $bank_arrivals $bank]] / [llength [dict get $bank_arrivals $bank]]}]
  }
  set lead [expr {$mean - $arrival}]
  set verdict [expr {$lead >= $least_early && $lead <= $most_early ? "within" : "outside"}]
  puts $summary [format "memory clock %s early by %.3f ns, %s %.1f to %.1f" [get_full_name $memory] $lead $verdict $least_early $most_early]
}

# unconstrained endpoints, as check_setup counts them
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained [expr {[string trim $text] eq "" ? 0 : "unparsed"}]
regexp {There are ([0-9]+) unconstrained endpoints} $text -> unconstrained
puts $summary "unconstrained endpoints $unconstrained"
set file [open $reports/6_final_unconstrained.rpt w]
puts $file $text
close $file

# supply pins without a net, and signal nets without wires
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts $summary "unconnected supply pins $floating"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $summary "unrouted nets $unrouted"

# macros unplaced, off the manufacturing grid, outside the die or on top of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set outside [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
  set off_grid [expr {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)}]
  set overlap 0
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || $outside || $off_grid || $overlap} {
    incr illegal
    puts "illegal macro [$inst getName]: status [$inst getPlacementStatus], outside $outside, off grid $off_grid, overlap $overlap"
  }
}
puts $summary "macros [llength $macros] illegal $illegal"
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
