# A via stack from a cell rail up to TopMetal1 closes about six Metal2 and six Metal4 tracks at its stripe, over the
# whole height of the die, and two Metal3 and two Metal5 tracks at every rail that it joins. The west strip's wires
# run its full height and its cells draw little current, so its rails keep their stacks at one VDD and VSS pair of
# stripes in ROUTE_STACK_PAIRS, the pair ROUTE_STACK_KEPT of each group, counted from 0 at the west edge. A stripe
# within ROUTE_EDGE_COLUMN of the east edge gives up its stacks as well, since that column carries the response pins'
# wiring and the egress column has a VDD and a VSS stripe of its own. The stacks only matter to routing, so they go
# just before it. A stack stays wherever its rail segment reaches no other stack of its net, such as a short rail cut
# off by an SRAM's keep-out.
source [file join $::env(FLOW_SCRIPTS) stack_boxes.tcl]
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
      lappend stripes [list [$box xMin] [$box xMax] $name]
    }
  }
}
set stripes [lsort -integer -index 0 -unique $stripes]
set cleared {}
set kept {}
set west_count 0
foreach stripe $stripes {
  lassign $stripe low high
  if {$high <= $west_strip} {
    if {($west_count / 2) % $::env(ROUTE_STACK_PAIRS) != $::env(ROUTE_STACK_KEPT)} {
      lappend cleared $stripe
    } else {
      lappend kept $stripe
    }
    incr west_count
  } elseif {$low >= $east_edge} {
    lappend cleared $stripe
  } else {
    lappend kept $stripe
  }
}

# rail segments by net and height
set rails [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
      dict lappend rails "$name [box_middle $box y]" [list [$box xMin] [$box xMax]]
    }
  }
}

# rail stacks that stay, by net and rail height
set staying [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] - [$box yMin] > round(1.5 * $dbu)} continue
      if {[[[box_via $box] getBottomLayer] getName] ne "Metal1"} continue
      set x [box_middle $box x]
      foreach stripe $kept {
        lassign $stripe low high
        if {$x >= $low && $x <= $high} {
          dict lappend staying "$name [box_middle $box y]" $x
          break
        }
      }
    }
  }
}

# Whether the rail segment under a stack holds another stack that stays.
proc rail_kept {rails staying name x y} {
  if {![dict exists $rails "$name $y"] || ![dict exists $staying "$name $y"]} {
    return 0
  }
  foreach rail [dict get $rails "$name $y"] {
    lassign $rail low high
    if {$x < $low || $x > $high} continue
    foreach other [dict get $staying "$name $y"] {
      if {$other >= $low && $other <= $high} {
        return 1
      }
    }
  }
  return 0
}

# TopMetal1 pieces with no via to TopMetal2, such as a stub between the core's edge and an SRAM's keep-out. Their rails
# may reach a supply only through another rail under the same piece, so their stacks stay.
set stubs [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set anchors {}
  set pieces {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[[[box_via $box] getBottomLayer] getName] eq "TopMetal1"} {
          lappend anchors [list [box_middle $box x] [box_middle $box y]]
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach piece $pieces {
    lassign $piece x_min y_min x_max y_max
    set anchored 0
    foreach anchor $anchors {
      lassign $anchor x y
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set anchored 1
        break
      }
    }
    if {!$anchored} {
      dict lappend stubs $name $piece
    }
  }
}

proc on_stub {stubs name x y} {
  foreach piece [dict get $stubs $name] {
    lassign $piece x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# rail stacks with the patches between their vias; the SRAMs' straps join TopMetal1 through taller vias
set rail_via [expr {round(1.5 * $dbu)}]
set removed 0
set held 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] - [$box yMin] > $rail_via} continue
      if {[$box isVia]} {
        if {[[[box_via $box] getTopLayer] getName] eq "TopMetal2"} continue
      } elseif {[[$box getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} {
        continue
      }
      foreach stripe $cleared {
        lassign $stripe low high
        if {[$box xMin] < $low - $rail_via || [$box xMax] > $high + $rail_via} continue
        if {![rail_kept $rails $staying $name [box_middle $box x] [box_middle $box y]]
            || [on_stub $stubs $name [box_middle $box x] [box_middle $box y]]} {
          incr held
          break
        }
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
utl::report [format "power grid: rail stacks taken off %d of %d TopMetal1 stripes, %d vias and patches, %d kept for rails with no other stack" \
  [llength $cleared] [llength $stripes] $removed $held]
