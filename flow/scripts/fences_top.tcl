# Global placement draws wires straight through the partitions, so the strips' modules are fenced to their own side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round($::env(FLOORPLAN_FENCE_GAP) * $dbu)}]
set west_edge [expr {[$core xMin] + round($::env(WEST_STRIP) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icm_part"} {
    set east_edge [[$inst getBBox] xMax]
    break
  }
}

# Buffers that repair and the clock tree add join no group, so the fences stop short of the partitions and leave them a column on each side.
foreach strip {west east} x1 [list [$core xMin] [expr {$east_edge + $gap}]] x2 [list [expr {$west_edge - $gap}] [$core xMax]] modules [list $::env(FLOORPLAN_WEST_MODULES) $::env(FLOORPLAN_EAST_MODULES)] {
  set region [odb::dbRegion_create $block ${strip}_strip]
  odb::dbBox_create $region $x1 [$core yMin] $x2 [$core yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${strip}_strip]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach module $modules {
      if {[string match "${module}.*" $name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::report "fence: $count cells of $modules in the $strip strip"
}
