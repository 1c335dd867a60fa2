# routing room by region at the top
# The corridor between the station and the partitions and the channels between the partitions hold no pins, so the
# layer adjustments keep little room there. The strips' cell areas, the station at the west pins and the east strip,
# hold back more on the layers that reach the cell pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icm_part"} {
    lappend parts [$inst getBBox]
  }
}
if {[llength $parts] == 0} {
  utl::error FLW 921 "no partition found for the routing regions"
}
set right [tcl::mathfunc::max {*}[lmap box $parts { $box xMax }]]
set areas [list \
  [list [$core xMin] [$core yMin] [expr {[$core xMin] + round($::env(ROUTE_STATION_WIDTH) * $dbu)}] [$core yMax]] \
  [list $right [$core yMin] [$core xMax] [$core yMax]]]
foreach area $areas {
  foreach layer $::env(ROUTE_CELL_LAYERS) {
    set_global_routing_region_adjustment [lmap value $area { expr {double($value) / $dbu} }] -layer $layer -adjustment $::env(ROUTE_CELL_ADJUSTMENT)
  }
}
utl::report "global route: cell areas of the strips hold back $::env(ROUTE_CELL_ADJUSTMENT) more on $::env(ROUTE_CELL_LAYERS)"
