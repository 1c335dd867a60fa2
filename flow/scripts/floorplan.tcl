# outline from the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(FLOORPLAN_UTILIZATION)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Every flip-flop is counted as the scan flip-flop that replaces it after the floorplan.
proc scan_twin {name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q size]} {
    return "sg13g2_sdfrbp${q}_${size}"
  }
  return $name
}

set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne $master} {
    incr flop_count
  }
  set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set rows [expr {int(floor(($::env(FLOORPLAN_HEIGHT) - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)]} {
  set sites [expr {int(ceil($::env(FLOORPLAN_CORE_WIDTH) / $site_width))}]
}
set core_width [expr {$sites * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::report [format "floorplan: %d flip-flops, cells %.0f um2 (scan flip-flops counted), %d macros %.0f um2" $flop_count $cell_area $macro_count $macro_area]
utl::report [format "floorplan: core %.2f x %.2f um (%d rows), die %.2f x %.2f um, %.1f%% utilization" $core_width $core_height $rows $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
