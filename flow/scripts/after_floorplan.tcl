# the level's own steps between the outline and the pins, such as macro placement and the scan swap
foreach step $::env(FLOORPLAN_STEPS) {
  source $step
}
