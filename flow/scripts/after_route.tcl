# constraints against the built tree, as after the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# repair against the sign-off extraction, which reads the long wires slower than the flow's
source $::env(ROUTED_REPAIR_TCL)

# SRAM branches on extracted parasitics, once the repair has settled the register tree
set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(MEMORY_CLOCK_EARLY) least_early most_early
set target_early [expr {($least_early + $most_early) / 2}]
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc routed_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 941 "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The estimates after the tree read the long branch wires slower than they route, so a branch that comes out too early takes one more delay cell ahead of its buffer.
set registers [mean_clock_arrival clk slow]
set added 0
foreach buffer [$block getInsts] {
  if {![regexp {^memory_clock_[0-9]+$} [$buffer getName]]} continue
  set memory [[lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] { expr {[[$iterm getInst] getMaster] ne [$buffer getMaster] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }] 0] getInst]
  set pin [get_pins -of_objects [get_cells [$memory getName]] -filter "lib_pin_name == A_CLK"]
  set early [expr {$registers - [routed_arrival $pin]}]
  if {$early <= $most_early} continue
  set excess [expr {$early - $target_early}]
  set size [expr {$excess > 0.9 ? 3 : ($excess > 0.45 ? 2 : 1)}]
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd${size}_1] "[$buffer getName]_routed_delay"]
  set net [odb::dbNet_create $block "[$buffer getName]_routed_delay_net"]
  $net setSigType CLOCK
  set input [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $net
  [$buffer findITerm A] connect $net
  $delay setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
  $delay setPlacementStatus PLACED
  utl::report [format "clock: %s early by %.3f ns after routing, one %s ahead of its buffer" [$memory getName] $early [[$delay getMaster] getName]]
  incr added
}
if {$added > 0} {
  source $::env(ROUTED_EDIT_TCL)
}
