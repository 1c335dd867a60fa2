# early SRAM branch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MEMORY_CLOCK_EARLY) least_early most_early
set buffer_master [$db findMaster sg13g2_buf_8]
set target_early [expr {($least_early + $most_early) / 2}]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM gets one buffer at its clock pins, driven from the root net of the port.
set root [$block findNet [lindex $::memory_clock_pins 2]]
set taps {}
foreach {inst pin net_name} $::memory_clock_pins {
  set name [$inst getName]
  if {![dict exists $taps $name]} {
    set buffer [odb::dbInst_create $block $buffer_master "memory_clock_[dict size $taps]"]
    set net [odb::dbNet_create $block "memory_clock_[dict size $taps]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    lassign [pin_center [$inst findITerm A_CLK]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set taps $name [list $buffer $net $inst]
  }
  [$inst findITerm $pin] connect [lindex [dict get $taps $name] 1]
}
detailed_placement

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] memory_clock.tcl]

# clock arrival at an SRAM's A_CLK, midway between early and late
proc memory_arrival {inst corner} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == A_CLK"]
  set arrival [clock_arrival $pin $corner]
  if {$arrival eq ""} {
    utl::error FLW 921 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# partition branches
# Each partition's clock pin gets a buffer beside it, fed from one buffer at the clock pin. The partitions' registers are
# then set PARTITION_CLOCK_AHEAD ahead of the top's: delay cells go ahead of the register tree while the partitions come
# late, and ahead of a partition's buffer while it comes early. The routed stage adds delay cells ahead of the partitions
# to take up the rest, since the long tree wires route faster than these estimates.
if {[llength $::partition_clock_pins] > 0} {
  set clock_root [$block findNet [lindex $::partition_clock_pins 1]]
  set port_box [[lindex [[lindex [$clock_root getBTerms] 0] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set branch_master [$db findMaster sg13g2_buf_16]
  set partition_root [odb::dbNet_create $block partition_clock_root_net]
  $partition_root setSigType CLOCK
  set root_buffer [odb::dbInst_create $block $branch_master partition_clock_root]
  [$root_buffer findITerm A] connect $clock_root
  [$root_buffer findITerm X] connect $partition_root
  $root_buffer setLocation [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$branch_master getWidth])}] \
    [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$branch_master getHeight])}]
  $root_buffer setPlacementStatus PLACED

  set partition_buffers {}
  foreach {inst net_name} $::partition_clock_pins {
    set index [expr {[llength $partition_buffers] / 2}]
    set buffer [odb::dbInst_create $block $branch_master partition_clock_$index]
    set net [odb::dbNet_create $block partition_clock_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $partition_root
    [$buffer findITerm X] connect $net
    [$inst findITerm clk] connect $net
    lassign [pin_center [$inst findITerm clk]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend partition_buffers $buffer $inst
  }
  detailed_placement
  repair_clock_nets
  detailed_placement
  estimate_parasitics -placement

  # The register tree is whatever the clock pin drives besides the SRAM and partition branches.
  set inside [partition_inside]
  set ahead_target $::env(PARTITION_CLOCK_AHEAD)
  set register_root $clock_root
  set report [open $::env(REPORTS_DIR)/4_cts_partition_clock.rpt w]
  for {set round 0} {$round < 8} {incr round} {
    lassign [own_register_mean] own count
    set late [tcl::mathfunc::max {*}[lmap {buffer inst} $partition_buffers {
      expr {[clock_arrival [get_pins [$inst getName]/clk] slow] + $inside + $ahead_target - $own}
    }]]
    puts $report [format "round %d: registers at %.3f ns, partitions at most %.3f ns late" $round $own $late]
    if {$late <= 0.125} break
    set loads [lmap iterm [$register_root getITerms] {
      set name [[$iterm getInst] getName]
      expr {[$iterm isInputSignal] && ![string match memory_clock_* $name] && $name ne "partition_clock_root" ? $iterm : [continue]}
    }]
    set size [expr {$late > 0.75 ? 3 : ($late > 0.375 ? 2 : 1)}]
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd${size}_1] partition_balance_$round]
    set net [odb::dbNet_create $block partition_balance_${round}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $register_root
    [$delay findITerm X] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    set first [[lindex $loads 0] getInst]
    $delay setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $delay setPlacementStatus PLACED
    set register_root $net
    detailed_placement
    estimate_parasitics -placement
  }
  for {set round 0} {$round < 4} {incr round} {
    lassign [own_register_mean] own count
    set added 0
    foreach {buffer inst} $partition_buffers {
      set early [expr {$own - $ahead_target - ([clock_arrival [get_pins [$inst getName]/clk] slow] + $inside)}]
      puts $report [format "%s: %.3f ns earlier than %.3f ns ahead of the top's registers" [$inst getName] $early $ahead_target]
      if {$early <= 0.125} continue
      delay_ahead $buffer [expr {$early > 0.75 ? 3 : ($early > 0.375 ? 2 : 1)}] "[$buffer getName]_delay_$round"
      incr added
    }
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  close $report
}

# Each branch is then fed from the nearest tree net that still has a free load and arrives early enough for the window,
# so that no root wire runs across the die to the SRAMs and the port keeps its fanout. Taps further out are tried in turn,
# then taps 0.2 ns later, and a branch with none stays on the root. Root wires read far slower in the estimates than once
# routed, so a branch left there can come out early by more than the window.
set registers [mean_clock_arrival clk slow]
set taps_moved 0
foreach {name tap margin} [concat {*}[lmap {name tap} $taps {list $name $tap 0.3}] {*}[lmap {name tap} $taps {list $name $tap 0.1}]] {
  lassign $tap buffer net inst
  if {[[$buffer findITerm A] getNet] ne $root} continue
  lassign [pin_center [$buffer findITerm A]] x y
  set latest [expr {$registers - $target_early - $margin}]
  set choice ""
  foreach reach {300 600 1200 2400} {
    set best ""
    foreach tree_buffer [$block getInsts] {
      if {![string match clkbuf* [$tree_buffer getName]] && ![string match clkload* [$tree_buffer getName]]} continue
      set output [$tree_buffer findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set tree_net [$output getNet]
      if {[llength [$tree_net getITerms]] > 8} continue
      lassign [pin_center $output] tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) > $reach * $dbu} continue
      set arrival [clock_arrival [get_pins [$tree_buffer getName]/X] slow]
      if {$arrival eq "" || $arrival > $latest} continue
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best [list $tree_net $arrival]
      }
    }
    if {$best ne ""} {
      set choice [lindex $best 0]
      break
    }
  }
  if {$choice eq ""} continue
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $choice
  incr taps_moved
}

# Branches left on the root share one buffer at the clock pin where the port would drive more than eight loads.
set shared 0
set on_root [lmap {name tap} $taps { expr {[[[lindex $tap 0] findITerm A] getNet] eq $root ? [lindex $tap 0] : [continue]} }]
if {[llength [$root getITerms]] > 8 && [llength $on_root] > 1} {
  set root_buffer [odb::dbInst_create $block $buffer_master memory_clock_root]
  set root_net [odb::dbNet_create $block memory_clock_root_net]
  $root_net setSigType CLOCK
  [$root_buffer findITerm A] connect $root
  [$root_buffer findITerm X] connect $root_net
  foreach buffer $on_root {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $root_net
  }
  set pin [lindex [[lindex [$root getBTerms] 0] getBPins] 0]
  set core [$block getCoreArea]
  set box [$pin getBBox]
  $root_buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $root_buffer setPlacementStatus PLACED
  set shared [llength $on_root]
  detailed_placement
}
# Branches left on the root share its wire across the die, which takes repeaters so that the port does not drive it alone.
repair_clock_nets
detailed_placement
estimate_parasitics -placement
utl::report "clock: $taps_moved of [dict size $taps] SRAM branches fed from tree nets near their SRAMs, $shared sharing a buffer at the clock pin"

# A branch that comes too early takes one more delay cell ahead of its buffer in each round, up to eight, sized by how far it is off the middle of the window (about 1.0, 0.5 and 0.25 ns a cell at the slow corner).
set report [open $::env(REPORTS_DIR)/4_cts_memory_clock.rpt w]
for {set round 0} {$round < 8} {incr round} {
  set registers [mean_clock_arrival clk slow]
  set late 0
  dict for {name tap} $taps {
    lassign $tap buffer net inst
    set early [expr {$registers - [memory_arrival $inst slow]}]
    if {$early > $most_early} {
      set excess [expr {$early - $target_early}]
      set size [expr {$excess > 0.9 ? 3 : ($excess > 0.45 ? 2 : 1)}]
      delay_ahead $buffer $size "[$buffer getName]_delay_$round"
      incr late
    }
  }
  if {$late == 0} break
  detailed_placement
  estimate_parasitics -placement
}
set registers [mean_clock_arrival clk slow]
puts $report [format "register mean latency %.3f ns (slow)" $registers]
dict for {name tap} $taps {
  lassign $tap buffer net inst
  set early [expr {$registers - [memory_arrival $inst slow]}]
  set verdict [expr {$early >= $least_early && $early <= $most_early ? "within" : "outside"}]
  puts $report [format "%s early by %.3f ns, %s %.1f to %.1f" $name $early $verdict $least_early $most_early]
}
close $report

# repair against the built tree
# The partitions' clock pins are balanced against the top's registers only once routed, so the paths that leave a partition
# stay out of hold repair until then. Repaired against the tree's estimates, where the partitions run about half a
# nanosecond early, they took some 3,000 delay cells in the strips that the balance then left as surplus. The top's output
# ports wait as well: their delays count from the mean register arrival, which the tree's estimates put up to 1.4 ns
# later than the routed tree has it, and the delay cells that hold repair added there for it cost up to 2 ns of setup.
set partition_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == icm_part" *] -filter "direction == output"]
if {[llength $partition_outputs] > 0} {
  set_false_path -hold -through $partition_outputs
  set_false_path -hold -to [all_outputs]
}
repair_timing_helper
if {[llength $partition_outputs] > 0} {
  unset_path_exceptions -hold -through $partition_outputs
  unset_path_exceptions -hold -to [all_outputs]
}
detailed_placement
