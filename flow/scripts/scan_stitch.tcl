# a first placement to order the chains by
global_placement -skip_io -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set side $::env(SCAN_END_SIDE)
set max_length $::env(SCAN_MAX_LENGTH)

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains that the RTL already wires through a partition are left alone: a free chain is a scan_in bit that reaches no cell.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [net_loads $net] > 0} continue
  lappend chains [list $index {*}[pin_center $bterm]]
}
set axis [expr {$side eq "east" ? 2 : 1}]
set chains [lsort -integer -index $axis $chains]
set count [llength $chains]

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[center $inst]]
}
set total [llength $flops]
if {$count == 0 || $total > $count * $max_length} {
  utl::error FLW 904 "scan: $total flip-flops do not fit $count chains of at most $max_length"
}

# Chains take bands across the scan pins' side, and each runs away from its pins and back.
set across [expr {$side eq "east" ? 2 : 1}]
set along [expr {$side eq "east" ? 1 : 2}]
set flops [lsort -integer -index $across $flops]

# Where chains are named for the west half, each half's chains take the flip-flops of that half of the die.
set die [$block getDieArea]
set middle [expr {$side eq "east" ? ([$die yMin] + [$die yMax]) / 2 : ([$die xMin] + [$die xMax]) / 2}]
set low_chains [llength [lmap entry $chains { expr {[lindex $entry $axis] < $middle ? 1 : [continue]} }]]
set low_flops [llength [lmap entry $flops { expr {[lindex $entry $across] < $middle ? 1 : [continue]} }]]
if {[info exists ::env(SCAN_WEST_CHAINS)] && $low_chains > 0 && $low_chains < $count} {
  set groups [list [list 0 $low_chains 0 $low_flops] [list $low_chains $count $low_flops $total]]
} else {
  set groups [list [list 0 $count 0 $total]]
}
foreach group $groups {
  lassign $group chain_low chain_high flop_low flop_high
  set length [expr {($flop_high - $flop_low + $chain_high - $chain_low - 1) / ($chain_high - $chain_low)}]
  if {$length > $max_length} {
    utl::error FLW 905 "scan: [expr {$flop_high - $flop_low}] flip-flops do not fit [expr {$chain_high - $chain_low}] chains of at most $max_length in one half of the die"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $count} {incr chain} {
  foreach group $groups {
    lassign $group chain_low chain_high flop_low flop_high
    if {$chain >= $chain_low && $chain < $chain_high} break
  }
  set in_group [expr {$chain_high - $chain_low}]
  set first [expr {$flop_low + ($chain - $chain_low) * ($flop_high - $flop_low) / $in_group}]
  set last [expr {$flop_low + ($chain - $chain_low + 1) * ($flop_high - $flop_low) / $in_group - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lrange $band 0 [expr {$half - 1}]]
  set inward [lrange $band $half end]
  if {$side eq "east"} {
    set order [concat [lsort -integer -decreasing -index $along $outward] [lsort -integer -index $along $inward]]
  } else {
    set order [concat [lsort -integer -index $along $outward] [lsort -integer -decreasing -index $along $inward]]
  }
  set order [lmap entry $order { lindex $entry 0 }]

  # A synchronizer's first stage may not end a chain, so it trades places with the flip-flop before it.
  set tail [lindex $order end]
  if {[string match $::env(SCAN_NO_TAIL) [$tail getName]]} {
    set order [lreplace $order end-1 end $tail [lindex $order end-1]]
  }

  set index [lindex $chains $chain 0]
  set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $head_net
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # the tail drives scan_out in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [net_loads $tie_net] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set tail_net $previous
  if {[llength [$tail_net getBTerms]] > 0} {
    set tail_net [odb::dbNet_create $block "scan_out_$index"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_${index}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $tail_net
  }
  $port connect $tail_net
  puts $report "chain $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
utl::report "scan: $total flip-flops stitched into $count chains"
