# The strip fences have done their work once global placement stands, and they would keep port and repair buffers away from their nets, so they go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Ports are buffered only now, so that each buffer can stand at its own pin.
if {$::env(DONT_BUFFER_PORTS)} {
  buffer_ports
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
  }
  utl::report "place: ports buffered after global placement, $unplaced cells without a place"
}
