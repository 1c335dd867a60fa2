# A via stack from a cell rail up to a TopMetal1 stripe closes about two Metal3 and two Metal5 tracks at the stripe.
# The stripes stand 18.9 um apart, VDD and VSS taking turns (pdn_part.tcl), so a horizontal wire crosses a column of
# stacks that often, and those columns set how many horizontal wires a band of the core can carry. Each rail keeps
# its stacks at one stripe of its net in ROUTE_RAIL_STACK_STRIDE, neighbouring rails of the net taking turns, so that
# a column of stacks closes that share of the tracks; at a stride of 4 each rail is still fed from TopMetal1 every
# 151.2 um. A stack stays wherever its rail segment keeps no other stack on a whole stripe, or its stripe is cut
# short, as between two SRAMs. The stacks only matter to routing, so they go just before it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_via [expr {round(1.5 * $dbu)}]
set stride $::env(ROUTE_RAIL_STACK_STRIDE)
set core [$block getCoreArea]
set whole_height [expr {round(0.9 * ([$core yMax] - [$core yMin]))}]

source [file join $::env(FLOW_SCRIPTS) stack_boxes.tcl]

# the stripe whose x range holds a point, as its index from the west, or -1
proc stripe_index {stripes x margin} {
  set index 0
  foreach stripe $stripes {
    lassign $stripe low high
    if {$x >= $low - $margin && $x <= $high + $margin} {
      return $index
    }
    incr index
  }
  return -1
}

# whether one of the staying stacks' x lies between low and high, away from the stack at here
proc other_in {points low high here} {
  foreach other $points {
    if {$other >= $low && $other <= $high && $other != $here} {
      return 1
    }
  }
  return 0
}

set stacks_before 0
set stacks_after 0
set removed 0
set held 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  # the net's stripe columns from west to east, the stripes' pieces, and the rail segments by height
  set stripes {}
  set pieces {}
  set rails [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} {
        lappend stripes [list [$box xMin] [$box xMax]]
        lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq "Metal1"} {
        dict lappend rails [box_middle $box y] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set stripes [lsort -integer -index 0 -unique $stripes]
  set heights [lsort -integer [dict keys $rails]]
  if {[llength $stripes] < 2 || [llength $heights] < 2} {
    utl::error FLW 941 "power grid: $name has [llength $stripes] TopMetal1 stripes and [llength $heights] rails"
  }

  # the rail stacks, found by their first vias, with the stripe piece above each; a stack stays where its rail's and
  # its stripe's indices add up to a multiple of the stride
  set stacks {}
  set on_rail [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] - [$box yMin] > $rail_via} continue
      if {[[[box_via $box] getBottomLayer] getName] ne "Metal1"} continue
      set x [box_middle $box x]
      set y [box_middle $box y]
      set stripe [stripe_index $stripes $x 0]
      set rail [lsearch -exact -integer $heights $y]
      set piece -1
      set index 0
      foreach candidate $pieces {
        lassign $candidate x1 x2 y1 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set piece $index
          break
        }
        incr index
      }
      if {$stripe < 0 || $rail < 0 || $piece < 0} continue
      incr stacks_before
      lassign [lindex $pieces $piece] x1 x2 y1 y2
      set whole [expr {$y2 - $y1 >= $whole_height}]
      set kept [expr {($rail + $stripe) % $stride == 0}]
      lappend stacks [list $x $y $stripe $whole $kept]
      if {$kept && $whole} {
        dict lappend on_rail $y $x
      }
    }
  }

  # A stack goes only from a stripe that runs the core's height, and only where its rail segment keeps another stack
  # on such a stripe, so that no rail is cut off. A shorter piece of stripe, such as one between two SRAMs, keeps
  # all its stacks, since its rails may reach no other stripe.
  set going [dict create]
  foreach stack $stacks {
    lassign $stack x y stripe whole kept
    if {$kept} continue
    set rail_fed 0
    if {[dict exists $on_rail $y]} {
      foreach segment [dict get $rails $y] {
        lassign $segment low high
        if {$x >= $low && $x <= $high && [other_in [dict get $on_rail $y] $low $high $x]} {
          set rail_fed 1
        }
      }
    }
    if {$rail_fed && $whole} {
      dict set going "$stripe $y" 1
    } else {
      incr held
    }
  }

  # take off every via and patch of the stacks that go; rails and stripes stay as they are
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] - [$box yMin] > $rail_via} continue
      if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} continue
      set stripe [stripe_index $stripes [box_middle $box x] $rail_via]
      if {[dict exists $going "$stripe [box_middle $box y]"]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

# stacks left, counted by their first vias
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box yMax] - [$box yMin] <= $rail_via && [[[box_via $box] getBottomLayer] getName] eq "Metal1"} {
        incr stacks_after
      }
    }
  }
}
utl::report [format "power grid: rail stacks at one stripe in %d of each net, %d of %d stacks stay; %d vias and patches taken off, %d stacks kept for short rails and stripes" \
  $stride $stacks_after $stacks_before $removed $held]
