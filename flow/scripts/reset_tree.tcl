# Reset tree of each port in RESET_TREE_PORTS, built by location and kept from setup and design repair until the
# placement is legal. Setup repair buffers such a net as a chain from the pin, one buffer for every few sinks, while
# the port's recovery budget leaves it about 2.5 ns to reach every register of the level. A trunk buffer stands at
# the middle of all sinks, and only the wire from the pin to it is left to repair. Below the trunk a group of more
# than 64 sinks is halved along the longer side of its box, which keeps each level's wires short, and a smaller one
# is split in eight by halving three times, down to groups of eight or fewer. Every buffer stands at the middle of
# what it drives.
set block [ord::get_db_block]
set db [ord::get_db]
set tree_buffer [$db findMaster $::env(RESET_TREE_BUFFER)]
set leaf_buffer [$db findMaster $::env(RESET_TREE_LEAF_BUFFER)]

proc ::reset_tree_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halve a list of {x y iterm} along its longer side
proc ::reset_tree_halve {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc ::reset_tree_build {block net sinks tree_buffer leaf_buffer level} {
  if {[llength $sinks] <= 8} {
    foreach sink $sinks {
      [lindex $sink 2] connect $net
    }
    return 0
  }
  set groups [list $sinks]
  set rounds [expr {[llength $sinks] > 64 ? 1 : 3}]
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 8} {
        lappend next {*}[::reset_tree_halve $group]
      } else {
        lappend next $group
      }
    }
    set groups $next
  }
  set count 0
  foreach group $groups {
    if {$group eq {}} continue
    set name "reset_tree_${level}_[incr ::reset_tree_count]"
    set master [expr {[llength $group] <= 8 ? $leaf_buffer : $tree_buffer}]
    set buffer [odb::dbInst_create $block $master $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    incr count [::reset_tree_build $block $group_net $group $tree_buffer $leaf_buffer [expr {$level + 1}]]
    $buffer setDoNotTouch 1
    $group_net setDoNotTouch 1
  }
  return $count
}

set ::reset_tree_count 0
set ::reset_tree_dead {}
foreach port $::env(RESET_TREE_PORTS) {
  set port_net [[$block findBTerm $port] getNet]

  # the port's buffer stays as the root, and every buffer behind it goes
  set root $port_net
  set port_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set first [lindex $port_loads 0]
  if {[llength $port_loads] == 1 && [regexp {^sg13g2_buf_} [[[$first getInst] getMaster] getName]]} {
    set root [[[$first getInst] findITerm X] getNet]
  }
  set sinks {}
  set removed 0
  set pending [list $root]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm X] getNet]
        if {$out_net ne "NULL"} {
          lappend pending $out_net
        }
        odb::dbInst_destroy $inst
        incr removed
        if {$out_net ne "NULL" && $out_net ne $root} {
          lappend ::reset_tree_dead $out_net
        }
      } else {
        lappend sinks [list {*}[::reset_tree_center $iterm] $iterm]
      }
    }
  }
  foreach net [lsort -unique $::reset_tree_dead] {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }
  foreach net [lsort -unique $::reset_tree_dead] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set ::reset_tree_dead {}
  # one buffer at the middle of all sinks takes the wire from the pin, which later repair may buffer as a plain wire
  set root_kept [$root isDoNotTouch]
  $root setDoNotTouch 0
  set trunk [odb::dbInst_create $block $tree_buffer "reset_tree_${port}_trunk"]
  set trunk_net [odb::dbNet_create $block "reset_tree_${port}_trunk_net"]
  [$trunk findITerm A] connect $root
  [$trunk findITerm X] connect $trunk_net
  $trunk setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]]] / [llength $sinks])}] \
    [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]] / [llength $sinks])}]
  $trunk setPlacementStatus PLACED
  set added [expr {1 + [::reset_tree_build $block $trunk_net $sinks $tree_buffer $leaf_buffer 0]}]
  $trunk setDoNotTouch 1
  $trunk_net setDoNotTouch 1
  $root setDoNotTouch $root_kept
  utl::report "reset tree: $port drives [llength $sinks] sinks through $added buffers, $removed buffers taken out"
}

# every net and buffer of a port's tree, from the pin to the registers
proc ::reset_tree_hold {block ports flag} {
  foreach port $ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {$pending ne {}} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch $flag
        set out_net [[$inst findITerm X] getNet]
        if {$out_net ne "NULL"} {
          $out_net setDoNotTouch $flag
          lappend pending $out_net
        }
      }
    }
  }
}
