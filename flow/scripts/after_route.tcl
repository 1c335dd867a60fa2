set block [ord::get_db_block]
source [file join [file dirname [info script]] routed_nets.tcl]

# constraints against the built tree, as after the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The paths out of the partitions stay out of hold repair until their clocks are balanced below.
set partition_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == icm_part" *] -filter "direction == output"]
if {[llength $partition_outputs] > 0} {
  set_false_path -hold -through $partition_outputs
}

# repair against the sign-off extraction, which reads the long wires slower than the flow's
source $::env(ROUTED_REPAIR_TCL)

# The channels between the partitions hold no rows, so a net that crosses the die has no room for a repeater. Where such a net
# ends with a slow edge, it is routed again at twice the width, since sign-off reads these wires with about twice the flow's slew.
if {[info exists ::env(ROUTED_WIDE_LENGTH)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set widened [slow_long_nets $::env(ROUTED_WIDE_LENGTH) $::env(ROUTED_WIDE_SLEW)]
  if {[llength $widened] > 0} {
    widen_nets $widened
    source $::env(ROUTED_EDIT_TCL)
  }
  utl::report "routing: [llength $widened] crossing nets widened"
}

source [file join [file dirname [info script]] memory_clock.tcl]

# partition clocks on extracted parasitics, where the top's long tree wires come out faster than estimated
if {[info exists ::env(PARTITION_CLOCK)]} {
  set report [open $::env(REPORTS_DIR)/5_route_partition_clock.rpt w]
  for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    if {[partition_clock_delays "routed_clock_delay_$round" $report] == 0} break
    source $::env(ROUTED_EDIT_TCL)
  }
  close $report
}
if {[llength $partition_outputs] > 0} {
  unset_path_exceptions -hold -through $partition_outputs
  source $::env(ROUTED_REPAIR_TCL)
}

# SRAM branches on extracted parasitics, once the repair has settled the register tree
lassign $::env(MEMORY_CLOCK_EARLY) least_early most_early
set target_early [expr {($least_early + $most_early) / 2}]

proc routed_arrival {pin} {
  set arrival [clock_arrival $pin slow]
  if {$arrival eq ""} {
    utl::error FLW 941 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# The estimates after the tree read the long branch wires slower than they route, so a branch that comes out too early takes
# one more delay cell ahead of its buffer, of about 0.25, 0.5 or 1.0 ns at the slow corner, in up to three rounds. The lead
# counts from the registers of the SRAM's own bank, or from all registers where the bank has none.
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set bank_arrivals [dict create]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*dfr*"] {
    if {[regexp {^(.*?g_bank\[[0-9]+\]\.)} [get_full_name $cell] -> bank]} {
      dict lappend bank_arrivals $bank [routed_arrival [get_pins -of_objects $cell -filter "name == CLK"]]
    }
  }
  set added 0
  foreach buffer [$block getInsts] {
    if {![regexp {^memory_clock_[0-9]+$} [$buffer getName]]} continue
    set memory [[lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] { expr {[[$iterm getInst] getMaster] ne [$buffer getMaster] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }] 0] getInst]
    set pin [get_pins -of_objects [get_cells [$memory getName]] -filter "lib_pin_name == A_CLK"]
    set registers [mean_clock_arrival clk slow]
    if {[regexp {^(.*?g_bank\[[0-9]+\]\.)} [get_full_name $pin] -> bank] && [dict exists $bank_arrivals $bank]} {
      set registers [expr {[tcl::mathop::+ {*}[dict get $bank_arrivals $bank]] / [llength [dict get $bank_arrivals $bank]]}]
    }
    set early [expr {$registers - [routed_arrival $pin]}]
    if {$early <= $most_early} continue
    set excess [expr {$early - $target_early}]
    set size [expr {$excess > 0.75 ? 3 : ($excess > 0.375 ? 2 : 1)}]
    set delay [delay_ahead $buffer $size "[$buffer getName]_routed_delay_$round"]
    utl::report [format "clock: %s early by %.3f ns after routing, one %s ahead of its buffer" [$memory getName] $early [[$delay getMaster] getName]]
    incr added
  }
  if {$added == 0} break
  source $::env(ROUTED_EDIT_TCL)
}

# the later SRAM clocks ask more hold of their inputs
if {$round > 0} {
  source $::env(ROUTED_REPAIR_TCL)
}

# clock-gate enables
# A clock gate's enable meets about 0.5 ns of setup against the gate's own clock, and sign-off reads a slow edge there with up
# to twice the slew of the flow's extraction, which the repair above does not count against it. An enable whose edge is slow
# gets a buffer after its driver.
if {[info exists ::env(ROUTED_GATE_SLEW)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set buffered 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"] {
    if {[get_property $pin slew_max] <= $::env(ROUTED_GATE_SLEW)} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -buffer_name gate_enable -net_name gate_enable
    incr buffered
  }
  utl::report "routing: $buffered clock-gate enables buffered"
  if {$buffered > 0} {
    source $::env(ROUTED_EDIT_TCL)
    source $::env(ROUTED_REPAIR_TCL)
  }
}

# weak drivers of long wires
# Sign-off reads the capacitance of a long wire in the east strip, where it passes the SRAMs with no row for a repeater,
# above the flow's extraction, and a buf_1 there ended 2% over its 300 fF limit. A size-1 buffer or inverter on a net
# longer than ROUTED_STRONG_LENGTH takes size 2, with twice the limit.
if {[info exists ::env(ROUTED_STRONG_LENGTH)]} {
  set sized 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_1$} [[$inst getMaster] getName] -> kind]} continue
    set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] < $::env(ROUTED_STRONG_LENGTH) * [$block getDbUnitsPerMicron]} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_2]
    incr sized
  }
  utl::report "routing: $sized weak drivers of long nets sized up"
  if {$sized > 0} {
    source $::env(ROUTED_EDIT_TCL)
    source $::env(ROUTED_REPAIR_TCL)
  }
}

# port hold with the partitions balanced
# Flat timing counts the port budgets from the mean clock arrival of all registers, the partitions' included, whose tree
# shares less with the port registers than the level's own reference does, so about 0.15 ns of clock pessimism that the
# level does not see comes back there. Once the partitions' clocks are balanced, port hold is repaired with that much in
# hand, and the constraints are then read again as they stand.
if {[info exists ::env(ROUTED_PORT_HOLD)]} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min [expr {0.1 - $::env(ROUTED_PORT_HOLD)}] [get_ports {req_valid* req_data* rsp_ready*}]
  set_output_delay {*}$outside -min [expr {-$::env(ROUTED_PORT_HOLD)}] [get_ports {req_credit* rsp_valid* rsp_data*}]
  source $::env(ROUTED_REPAIR_TCL)
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# a buffer that a repair round left with no load goes
set dangling [remove_unloaded_buffers]
utl::report "routing: $dangling buffers without a load removed"
if {$dangling > 0} {
  source $::env(ROUTED_EDIT_TCL)
}
