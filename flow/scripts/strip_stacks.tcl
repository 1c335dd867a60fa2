# A via stack from a cell rail up to TopMetal1 closes about six Metal2 and six Metal4 tracks at its stripe, over the
# whole height of the die, and two Metal3 and two Metal5 tracks at every rail that it joins. The west strip's wires
# run its full height and its cells draw little current, so its rails keep their stacks at one VDD and VSS pair of
# stripes in ROUTE_STACK_PAIRS. A stripe within ROUTE_EDGE_COLUMN of the east edge gives up its stacks as well, since
# that column carries the response pins' wiring and the egress column has a VDD and a VSS stripe of its own. The
# stacks only matter to routing, so they go just before it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_strip [tcl::mathfunc::min {*}[lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "icm_part" ? [[$inst getBBox] xMin] : [continue]} }]]
set east_edge [expr {[$core xMax] - round($::env(ROUTE_EDGE_COLUMN) * $dbu)}]

# stripes from west to east, the west strip's taken in VDD and VSS pairs
set stripes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
}
set stripes [lsort -integer -index 0 -unique $stripes]
set cleared {}
set west_count 0
foreach stripe $stripes {
  lassign $stripe low high
  if {$high <= $west_strip} {
    if {($west_count / 2) % $::env(ROUTE_STACK_PAIRS) != 1} {
      lappend cleared $stripe
    }
    incr west_count
  } elseif {$low >= $east_edge} {
    lappend cleared $stripe
  }
}

# rail stacks with the patches between their vias; the SRAMs' straps join TopMetal1 through taller vias
set rail_via [expr {round(1.5 * $dbu)}]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] - [$box yMin] > $rail_via} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} continue
      } elseif {[[$box getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} {
        continue
      }
      foreach stripe $cleared {
        lassign $stripe low high
        if {[$box xMin] < $low - $rail_via || [$box xMax] > $high + $rail_via} continue
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
utl::report [format "power grid: rail stacks taken off %d of %d TopMetal1 stripes, %d vias and patches" [llength $cleared] [llength $stripes] $removed]
