# clock arrival at a pin, midway between early and late, or empty where the report gives none
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# one delay cell ahead of an SRAM branch's buffer, on the buffer's place
proc delay_ahead {buffer size name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd${size}_1] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $net
  [$buffer findITerm A] connect $net
  $delay setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
  $delay setPlacementStatus PLACED
  return $delay
}

# mean slow-corner clock arrival at the top's own registers, SRAMs and partitions left out
proc own_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $ref] || $ref eq "icm_part"} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  list [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] [llength $arrivals]
}

# mean clock arrival inside the partition, from the file that its views step writes
proc partition_inside {} {
  set stream [open $::env(PARTITION_CLOCK)]
  if {![regexp {mean register clock arrival ([0-9.]+) ns} [read $stream] -> inside]} {
    utl::error FLW 932 "no mean clock arrival in $::env(PARTITION_CLOCK)"
  }
  close $stream
  return $inside
}

# partition clocks
# The tree sees a partition only through its view, and its estimates of the top's long tree wires differ from the
# extracted ones by up to half a nanosecond, so the partitions' registers are balanced against the top's after routing. A
# partition whose registers, by the mean that its views step writes, run more than 0.05 ns ahead of the mean of the top's
# registers takes one cell ahead of its clock pin, a delay cell of about 0.25, 0.5 or 1.0 ns at the slow corner or, up to
# 0.125 ns, a buf_1. The minimum budgets of the partition's outputs count from its mean, and with u_part0 0.064 ns ahead
# they missed by up to 0.044 ns (run 030-partition-clocks). Returns the number of cells added.
proc partition_clock_delays {suffix report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set inside [partition_inside]
  lassign [own_register_mean] own count
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icm_part"} continue
    set arrival [clock_arrival [get_pins [$inst getName]/clk] slow]
    if {$arrival eq ""} {
      utl::error FLW 933 "no clock arrival at [$inst getName]/clk"
    }
    set ahead [expr {$own - ($arrival + $inside)}]
    puts $report [format "%s: registers %.3f ns ahead of the mean of the top's %d registers, %.3f ns" [$inst getName] $ahead $count $own]
    if {$ahead <= 0.05} continue
    set master [expr {$ahead > 0.75 ? "sg13g2_dlygate4sd3_1" : ($ahead > 0.375 ? "sg13g2_dlygate4sd2_1" : ($ahead > 0.125 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"))}]
    set iterm [$inst findITerm clk]
    set delay [odb::dbInst_create $block [$db findMaster $master] "[$inst getName]_$suffix"]
    set net [odb::dbNet_create $block "[$inst getName]_${suffix}_net"]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm X] connect $net
    set box [$iterm getBBox]
    $delay setLocation [expr {[$box xMin] - 10 * $dbu}] [$box yMin]
    $delay setPlacementStatus PLACED
    incr added
  }
  return $added
}
