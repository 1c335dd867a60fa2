# The partition abstract carries no antenna areas, so nets across a partition edge get a diode at each end before routing.
set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
set count 0

proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$::env(ANTENNA_EDGES) eq "ports"} {
  # in the partition: beside the first gate behind every input port
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      add_diode $block $diode $net {*}[pin_point $iterm] "antenna_edge_$count"
      incr count
    }
  }
} else {
  # at the top: beside every partition input pin, and beside every gate that a partition drives
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "icm_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        add_diode $block $diode $net {*}[pin_point $iterm] "antenna_edge_$count"
        incr count
        continue
      }
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[$load getInst] getMaster] eq [$inst getMaster]} continue
        add_diode $block $diode $net {*}[pin_point $load] "antenna_edge_$count"
        incr count
      }
    }
  }
}
global_connect
detailed_placement
utl::report "antenna: $count diodes at partition edges"
