# top outline from the partitions, the request corridor and the free-list SRAMs
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set partitions {}
set memory_width 0.0
set memory_height 0.0
set memory_count 0
set cell_area 0.0
set east_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$name eq "icm_part"} {
    lappend partitions $inst
    set partition_width [expr {double([$master getWidth]) / $dbu}]
    set partition_height [expr {double([$master getHeight]) / $dbu}]
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    set memory_width [expr {max($memory_width, double([$master getWidth]) / $dbu)}]
    set memory_height [expr {max($memory_height, double([$master getHeight]) / $dbu)}]
    incr memory_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q size]} {
      set twin [$db findMaster "sg13g2_sdfrbp${q}_${size}"]
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    foreach module $::env(FLOORPLAN_EAST_MODULES) {
      if {[string match "${module}.*" [$inst getName]]} {
        set east_area [expr {$east_area + $area}]
        break
      }
    }
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 911 "expected 4 partitions, found [llength $partitions]"
}

# The west strip is set by the vertical wires of the request corridor: every net that reaches a partition's west side.
set master [[lindex $partitions 0] getMaster]
set west_terms {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] < [$master getWidth] / 2} {
        lappend west_terms [$mterm getName]
      }
    }
  }
}
set west_terms [lsort -unique $west_terms]
# Nets that join a top port placed beside its partition, such as the credits, cross the strip straight and are not counted.
set corridor {}
set beside 0
foreach inst $partitions {
  foreach term $west_terms {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} continue
    set straight 0
    foreach bterm [$net getBTerms] {
      foreach pattern $::env(FLOORPLAN_BESIDE_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
          set straight 1
        }
      }
    }
    if {$straight} {
      incr beside
    } else {
      lappend corridor [$net getName]
    }
  }
}
set corridor [llength [lsort -unique $corridor]]
set layers [llength $::env(FLOORPLAN_CORRIDOR_LAYERS)]
set pitch 0.48
set west [expr {$corridor * $pitch / $layers / $::env(FLOORPLAN_TRACK_USE)}]
set west [expr {ceil($west / $site_width) * $site_width}]

set channel [expr {round($::env(PARTITION_CHANNEL) / $row_height) * $row_height}]
set core_height [expr {4 * $partition_height + 3 * $channel}]

# The east strip holds a free-list SRAM's width, its halos and the egress registers at the pins, and is widened
# where a lower die leaves too little room beside the SRAMs for the allocator and egress cells.
set east [expr {$memory_width + 2 * $::env(MACRO_HALO_SIDE) + $::env(FLOORPLAN_EGRESS_WIDTH)}]
set kept_out [expr {$memory_count * ($memory_width + 2 * $::env(MACRO_HALO_SIDE)) * ($memory_height + $::env(MACRO_HALO_SIDE) + $::env(MACRO_HALO_PIN))}]
set east [expr {max($east, ($east_area / $::env(FLOORPLAN_EAST_UTILIZATION) + $kept_out) / $core_height)}]
set east [expr {ceil($east / $site_width) * $site_width}]
set core_width [expr {$west + $partition_width + $east}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $core_width $core_height]
set ::env(CORE_AREA) [format "0 0 %.3f %.3f" $core_width $core_height]
set ::env(WEST_STRIP) $west
set ::env(PARTITION_CHANNEL) $channel

set die_area [expr {$core_width * $core_height / 1e6}]
set strip_area [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
utl::report [format "floorplan: corridor of %d nets on %d layers (%d more beside their partitions), west strip %.2f um, east strip %.2f um (cells %.0f um2), channels %.2f um" $corridor $layers $beside $west $east $east_area $channel]
set strip_memories [expr {$macro_area - 4 * $partition_width * $partition_height}]
utl::report [format "floorplan: die %.2f x %.2f um, %.3f mm2, %.1f%% utilization; strips %.1f%% (top cells %.0f um2 with scan flip-flops, free-list SRAMs %.0f um2)" $core_width $core_height $die_area [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] [expr {100.0 * ($cell_area + $strip_memories) / $strip_area}] $cell_area $strip_memories]
# An outline over the limit still goes on through the flow, so that its timing can be read; the floorplan check fails it.
if {$die_area > $::env(FLOORPLAN_MAX_AREA)} {
  utl::warn FLW 912 [format "die of %.3f mm2 is over %.1f mm2" $die_area $::env(FLOORPLAN_MAX_AREA)]
}
