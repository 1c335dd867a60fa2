# bank SRAMs along the north (bank 0) and south (bank 1) edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

set gap [expr {int($::env(MACRO_GAP) * $dbu)}]
set halo_pin [expr {int($::env(MACRO_HALO_PIN) * $dbu)}]
set halo_side [expr {int($::env(MACRO_HALO_SIDE) * $dbu)}]

# Each bank's context SRAM (256x64) is placed west of its link SRAM (256x32), so the pair is found by master and bank name.
proc bank_memories {block bank} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {(?:u_bank|g_bank\\?\[)([0-9])} [$inst getName] -> owner] || $owner != $bank} continue
    lappend found [list [$master getWidth] $inst]
  }
  if {[llength $found] != 2} {
    utl::error FLW 901 "bank $bank has [llength $found] SRAMs, expected 2"
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }]
}

proc snap {value grid} {
  expr {($value / $grid) * $grid}
}

set x_grid [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {bank orient} {0 R0 1 MX} {
  set memories [bank_memories $block $bank]
  set row_width [expr {$gap * ([llength $memories] - 1)}]
  foreach inst $memories {
    incr row_width [[$inst getMaster] getWidth]
  }
  # The rows are offset from the middle, bank 0 to the west and bank 1 to the east, so that no stretch of the core has both rows closing its tracks.
  set offset [expr {$bank == 0 ? -[lindex $::env(MACRO_ROW_OFFSETS) 0] : [lindex $::env(MACRO_ROW_OFFSETS) 1]}]
  set x [snap [expr {round(($core_left + $core_right - $row_width) / 2 + $offset * ($core_right - $core_left))}] $x_grid]
  foreach inst $memories {
    set master [$inst getMaster]
    set height [$master getHeight]
    set y [expr {$bank == 0 ? $core_top - $height : $core_bottom}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # keep-out: narrow on the pin edge for the capture registers, wider on the other sides
    set box [$inst getBBox]
    set x1 [expr {max($core_left, [$box xMin] - $halo_side)}]
    set x2 [expr {min($core_right, [$box xMax] + $halo_side)}]
    if {$bank == 0} {
      set y1 [expr {[$box yMin] - $halo_pin}]
      set y2 $core_top
    } else {
      set y1 $core_bottom
      set y2 [expr {[$box yMax] + $halo_pin}]
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    utl::report [format "macro %s %s %s at (%.2f, %.2f)" [$inst getName] [$master getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr x [expr {[$master getWidth] + $gap}]
  }
}
