# setup repair after placement, ahead of the clock tree
estimate_parasitics -placement
set design_repair {}
if {[info exists ::env(PLACE_MAX_WIRE_LENGTH)]} {
  lappend design_repair -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)
}
set reset_ports [expr {[info exists ::env(RESET_TREE_PORTS)] ? $::env(RESET_TREE_PORTS) : {}}]
if {$reset_ports ne {}} {
  source [file join [file dirname [info script]] reset_tree.tcl]
}
repair_design {*}$design_repair
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0.0 -verbose

# logic out of the channels
# Repair may rebuild a gate inside a soft blockage, which is kept for buffers alone. Such a gate moves just past
# the west end of the blockage, on its own net's way across the die, and the nets are repaired again. The east
# ends of the top's channels meet the free-list SRAM keep-outs, where legalizing would put the gate back.
set block [ord::get_db_block]
set clearance [expr {10 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate|antenna|fill|decap|tie)} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    $inst setLocation [expr {[$area xMin] - [$master getWidth] - $clearance}] [$box yMin]
    incr moved
  }
}
utl::report "place: $moved logic cells moved out of the channels"
detailed_placement
if {$moved > 0} {
  estimate_parasitics -placement
  repair_design {*}$design_repair
  detailed_placement
}
check_placement -verbose

# The reset tree is free again once it stands, so that later steps can repair and protect its wires.
if {$reset_ports ne {}} {
  ::reset_tree_hold $block $reset_ports 0
}
estimate_parasitics -placement

# reports at the slow corner
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/3_place_wns.rpt
report_tns -max -digits 3 >> $reports/3_place_wns.rpt
report_worst_slack -min -digits 3 >> $reports/3_place_wns.rpt
report_tns -min -digits 3 >> $reports/3_place_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/3_place_paths.rpt
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == output"] -group_path_count 10 -digits 3 > $reports/3_place_memory_paths.rpt
