# Routed-stage ECO of a level, on the extraction that sign-off reads.
#
# The flow builds and repairs each level on the platform's RC script, which gives every via a tenth of the kit's
# resistance, so its last repair reads long wires fast. This stage takes the flow's final database, restores the kit's
# via resistance, and repairs what the level then misses, with the partition's sign-off views at the top:
# - ECO_BUDGETS: extra port budgets, read after the flow's constraints (the partition's allocator outputs);
# - ECO_OUTPUT_LOAD: a load on every output in place of the constraints' own, near what the top hangs on a pin;
# - ECO_MEMORY_LEAD: the most that an SRAM's clock may lead its bank's registers before it takes a delay cell;
# - ECO_PORT_HOLD: hold of the port paths, repaired against the mean clock arrival of all registers, partitions included;
# - ECO_SURPLUS_HOLD: the hold slack that a delay cell on a path missing setup must leave for it to be taken out;
# - ECO_AREA_PER_PERIOD: the cell area, in percent, that the repair may spend for one percent of the period;
# - ECO_WIDE_SLEW: the slew at the far end of a net longer than ROUTED_WIDE_LENGTH above which it is widened;
# - ECO_MAX_SLEW: a slew limit below the kit's, since sign-off's slow corner reads each wire with 12% more capacitance,
#   which moves a slow edge's delay the most;
# - ECO_SETUP_MARGIN, ECO_HOLD_MARGIN: the slack that the repair aims for.
# The result is written as the fill stage of the ECO's own flow variant, whose final report and GDS the flow then makes.
source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] routed_nets.tcl]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(ECO_BUDGETS)]} {
  read_sdc $::env(ECO_BUDGETS)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] kit_vias.tcl]
set extract [list -ext_model_file $::env(RCX_RULES)]

# extraction that timing reads, by way of a SPEF beside the result
proc eco_extract {} {
  extract_parasitics {*}$::extract
  write_spef $::env(ECO_OUT).spef
  read_spef $::env(ECO_OUT).spef
}

proc eco_summary {label} {
  eco_extract
  foreach corner $::env(CORNERS) {
    utl::report [format "eco %s: %s setup %.3f ns, hold %.3f ns" $label $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  utl::report [format "eco %s: %d slew, %d capacitance violations" $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {[info exists ::env(ECO_OUTPUT_LOAD)]} {
  set_load $::env(ECO_OUTPUT_LOAD) [all_outputs]
}
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
eco_summary before

# SRAM clocks
# The lead of an SRAM's clock counts from the mean arrival at its own bank's flip-flops, midway between early and late at
# the slow corner. A branch that leads by more than ECO_MEMORY_LEAD takes one delay cell ahead of its buffer, sized by how
# far the lead lies above the middle of the window.
if {[info exists ::env(ECO_MEMORY_LEAD)]} {
  eco_extract
  lassign $::env(MEMORY_CLOCK_EARLY) least_early most_early
  set target_early [expr {($least_early + $most_early) / 2}]
  set bank_arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[regexp {^(.*?g_bank\[[0-9]+\]\.)} [get_full_name $pin] -> bank]} {
      set arrival [clock_arrival $pin slow]
      if {$arrival eq ""} {
        utl::error FLW 951 "no clock arrival at [get_full_name $pin]"
      }
      dict lappend bank_arrivals $bank $arrival
    }
  }
  set added 0
  foreach buffer [$block getInsts] {
    if {![regexp {^memory_clock_[0-9]+$} [$buffer getName]]} continue
    set memory [[lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] { expr {[[$iterm getInst] getMaster] ne [$buffer getMaster] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }] 0] getInst]
    set pin [get_pins -of_objects [get_cells [$memory getName]] -filter "lib_pin_name == A_CLK"]
    if {![regexp {^(.*?g_bank\[[0-9]+\]\.)} [get_full_name $pin] -> bank] || ![dict exists $bank_arrivals $bank]} {
      utl::error FLW 952 "[$memory getName] has no bank registers"
    }
    set arrival [clock_arrival $pin slow]
    if {$arrival eq ""} {
      utl::error FLW 953 "no clock arrival at [get_full_name $pin]"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict get $bank_arrivals $bank]] / [llength [dict get $bank_arrivals $bank]]}]
    set lead [expr {$mean - $arrival}]
    utl::report [format "eco clock: %s leads its bank by %.3f ns" [$memory getName] $lead]
    if {$lead <= $::env(ECO_MEMORY_LEAD)} continue
    set excess [expr {$lead - $target_early}]
    set size [expr {$excess > 0.75 ? 3 : ($excess > 0.375 ? 2 : 1)}]
    set delay [delay_ahead $buffer $size "[$buffer getName]_eco_delay"]
    utl::report [format "eco clock: one %s ahead of %s" [[$delay getMaster] getName] [$buffer getName]]
    incr added
  }
  if {$added > 0} {
    source $::env(ROUTED_EDIT_TCL)
  }
}

# port hold against the mean arrival of all registers, which flat timing takes as its reference
if {[info exists ::env(ECO_PORT_HOLD)]} {
  eco_extract
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min [expr {0.1 - $::env(ECO_PORT_HOLD)}] [get_ports {req_valid* req_data* rsp_ready*}]
  set_output_delay {*}$outside -min [expr {-$::env(ECO_PORT_HOLD)}] [get_ports {req_credit* rsp_valid* rsp_data* scan_out*}]
}

# Delay cells that an earlier hold repair put on a path which now misses setup are taken out one at a time while hold
# keeps more than ECO_SURPLUS_HOLD at the cell's output. A cell on a port's net stays, since hold repair also turns
# the port's own buffer into a delay cell. The flow repairs hold against the tree's estimates, which at
# the top's ports can lie well off the routed tree, and such cells once held a BIST result pin 2.4 ns over its setup
# budget with 1.9 ns of hold to spare.
if {[info exists ::env(ECO_SURPLUS_HOLD)]} {
  eco_extract
  set surplus 0
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell]]]] > 0} continue
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup >= 0 || $hold <= $::env(ECO_SURPLUS_HOLD)} continue
    remove_buffers [get_full_name $cell]
    incr surplus
  }
  utl::report "eco: $surplus delay cells taken off paths that miss setup"
  if {$surplus > 0} {
    source $::env(ROUTED_EDIT_TCL)
  }
}

# setup, hold, slew and capacitance, routed again after each round, with the ECO's own margins, since the extraction is
# now the one that sign-off reads
set ::env(ROUTED_SETUP_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(ROUTED_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
if {[info exists ::env(ECO_AREA_PER_PERIOD)]} {
  set ::env(ROUTED_AREA_PER_PERIOD) $::env(ECO_AREA_PER_PERIOD)
}
source $::env(ROUTED_REPAIR_TCL)

# a buffer that a repair round left with no load goes
set dangling [remove_unloaded_buffers]
utl::report "eco: $dangling buffers without a load removed"
if {$dangling > 0} {
  source $::env(ROUTED_EDIT_TCL)
}

# Long crossing nets with slow edges go to twice the width, as in the flow's routed stage, since sign-off reads the slew
# at the far end of such a wire up to twice what this extraction gives, and the channels hold no rows for a repeater.
# Rerouting can push a neighbour onto a slower path, so this goes on for up to three rounds, at ECO_WIDE_SLEW.
if {[info exists ::env(ECO_WIDE_SLEW)]} {
  set widened 0
  for {set round 0} {$round < 3} {incr round} {
    eco_extract
    set slow [slow_long_nets $::env(ROUTED_WIDE_LENGTH) $::env(ECO_WIDE_SLEW) 1]
    if {[llength $slow] == 0} break
    widen_nets $slow
    source $::env(ROUTED_EDIT_TCL)
    incr widened [llength $slow]
  }
  utl::report "eco: $widened crossing nets widened in $round rounds"

  # A long net that is still slow after widening has taken a farther channel, as a BIST status net from the allocator
  # did in run 030-partition-clocks, whose 6.1 mm route read 3.13 ns of slew at sign-off against 2.51. It gets a buffer
  # in the first row within 150 um beyond the end of its longest straight wire towards its loads, so that the far end
  # is driven afresh, or else beyond the other end, where SRAM keep-outs leave no row at the loads' channel mouth.
  eco_extract
  set dbu [$block getDbUnitsPerMicron]
  set cut 0
  foreach net [slow_long_nets $::env(ROUTED_WIDE_LENGTH) $::env(ECO_WIDE_SLEW)] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { [[$iterm getInst] getBBox] xMin }]] / [llength $loads]}]
    set longest {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set length [expr {[$shape xMax] - [$shape xMin]}]
      if {$longest eq "" || $length > [lindex $longest 0]} {
        set longest [list $length [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
    lassign $longest length low high y
    set near [expr {abs($low - $load_x) < abs($high - $load_x) ? $low : $high}]
    set far [expr {$near == $low ? $high : $low}]
    set rows {}
    foreach end [list $near $far] step [list [expr {$far < $near ? $dbu : -$dbu}] [expr {$far < $near ? -$dbu : $dbu}]] {
      for {set x [expr {$end + 2 * $step}]} {abs($x - $end) <= 150 * $dbu && [llength $rows] == 0} {set x [expr {$x + $step}]} {
        set rows [lmap row [$block getRows] {
          set box [$row getBBox]
          expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] ? $row : [continue]}
        }]
      }
      set x [expr {$x - $step}]
      if {[llength $rows] > 0} break
    }
    if {[llength $rows] == 0} {
      utl::report "eco: [$net getName] left, since no row stands within 150 um of either end of its longest wire"
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] crossing_cut_$cut]
    set cut_net [odb::dbNet_create $block crossing_cut_${cut}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $cut_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $cut_net
    if {[$net getNonDefaultRule] ne "NULL"} {
      assign_ndr -ndr [[$net getNonDefaultRule] getName] -net [$cut_net getName]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    odb::dbWire_destroy [$net getWire]
    utl::report [format "eco: %s cut at %.1f %.1f um" [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr cut
  }
  if {$cut > 0} {
    source $::env(ROUTED_EDIT_TCL)
  }
  utl::report "eco: $cut slow wide nets cut by a buffer"
}

# the constraints as they stand, for the summary and the final report
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(ECO_BUDGETS)]} {
  read_sdc $::env(ECO_BUDGETS)
}
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_OUTPUT_LOAD)]} {
  set_load $::env(ECO_OUTPUT_LOAD) [all_outputs]
}
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
eco_summary after

# rows that the repair opened are filled again
filler_placement $::env(FILL_CELLS)
write_db $::env(ECO_OUT)
