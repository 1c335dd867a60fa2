# partitions stacked south to north, free-list SRAMs beside them in the east strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {round($::env(WEST_STRIP) * $dbu)}]
set channel [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]
set halo_pin [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]
set halo_side [expr {round($::env(MACRO_HALO_SIDE) * $dbu)}]

# partitions by the number in their name, u_part0 at the south edge
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "icm_part"} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  } elseif {[$master isBlock]} {
    if {![regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
      utl::error FLW 913 "no bank number in [$inst getName]"
    }
    lappend memories [list $bank $inst]
  }
}
if {[llength $partitions] != 4 || [llength $memories] != 8} {
  utl::error FLW 914 "expected 4 partitions and 8 free-list SRAMs"
}

set partition_left [expr {[$core xMin] + $west}]
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set height [[$inst getMaster] getHeight]
  set y [expr {[$core yMin] + $index * ($height + $channel)}]
  $inst setOrient R0
  $inst setLocation $partition_left $y
  $inst setPlacementStatus FIRM
  set part_box($index) [$inst getBBox]
  utl::report [format "partition %s at (%.2f, %.2f)" [$inst getName] [expr {double($partition_left) / $dbu}] [expr {double($y) / $dbu}]]

  # The channel above stays plain: placement keeps logic out, and only repair buffers of the nets that cross the die may stand in it.
  # A hard blockage sent those buffers up to 2 mm away to the strips, so it stays soft and place_repair.tcl clears logic out of it.
  if {$index < 3} {
    set blockage [odb::dbBlockage_create $block $partition_left [expr {$y + $height}] [expr {$partition_left + [[$inst getMaster] getWidth]}] [expr {$y + $height + $channel}]]
    $blockage setSoft
  }
}

# Global bank g = 4b + p belongs to partition p: bank 0's SRAM sits at the top of the partition's band facing south, bank 1's at the bottom facing north.
foreach entry $memories {
  lassign $entry bank inst
  set partition [expr {$bank % 4}]
  set half [expr {$bank / 4}]
  set box $part_box($partition)
  set master [$inst getMaster]
  set x [expr {[$box xMax] + $halo_side}]
  if {$half == 0} {
    set orient R0
    set y [expr {[$box yMax] - [$master getHeight]}]
  } else {
    set orient MX
    set y [$box yMin]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set memory [$inst getBBox]
  set x1 [expr {[$memory xMin] - $halo_side}]
  set x2 [expr {[$memory xMax] + $halo_side}]
  if {$half == 0} {
    odb::dbBlockage_create $block $x1 [expr {[$memory yMin] - $halo_pin}] $x2 [expr {min([$core yMax], [$memory yMax] + $halo_side)}]
  } else {
    odb::dbBlockage_create $block $x1 [expr {max([$core yMin], [$memory yMin] - $halo_side)}] $x2 [expr {[$memory yMax] + $halo_pin}]
  }
  utl::report [format "memory %s %s %s at (%.2f, %.2f)" [$inst getName] [$master getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
