# partition pins: requests, configuration, BIST, credits and clock on the west side, responses, allocation and scan on the east side
proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc requester {r width} {
  set names [list "req_valid\[$r\]"]
  for {set bit [expr {$width * $r}]} {$bit < $width * ($r + 1)} {incr bit} {
    lappend names "req_data\[$bit\]"
  }
  lappend names "req_credit\[[expr {2 * $r}]\]" "req_credit\[[expr {2 * $r + 1}]\]"
  return $names
}

# Pins are spread evenly over the side, on the track grid, taking the layers in turn.
proc place_side {names side layers {clear 5}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set track 420
  set margin [expr {round($clear * $dbu)}]
  set low [expr {[$die yMin] + $margin}]
  set span [expr {[$die yMax] - [$die yMin] - 2 * $margin}]
  set step [expr {double($span) / [llength $names]}]
  set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  set index 0
  foreach name $names {
    set y [expr {$low + int(($index + 0.5) * $step) / $track * $track}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -pin_size {0.8 0.2} -force_to_die_boundary
    incr index
  }
}

# request width from the block's own ports, ten requesters
set block [ord::get_db_block]
set request_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {req_data\[*} [$bterm getName]]} {
    incr request_bits
  }
}
set request_width [expr {$request_bits / 10}]

set west {}
for {set r 0} {$r < 5} {incr r} {
  lappend west {*}[requester $r $request_width]
}
lappend west {*}[bits cfg_class_ticks 80] cfg_tick {*}[bits cfg_epoch 2] {*}[bits cfg_status 32]
lappend west rst_n clk
lappend west mbist_hold mbist_drained mbist_run {*}[bits mbist_inject 4] mbist_done {*}[bits mbist_fail 4]
for {set r 5} {$r < 10} {incr r} {
  lappend west {*}[requester $r $request_width]
}

set east {}
lappend east {*}[bits scan_in 10] {*}[bits scan_out 10] scan_en
lappend east {*}[bits alloc_valid 2] {*}[bits alloc_index 16] {*}[bits alloc_take 2] {*}[bits rel_valid 2] {*}[bits rel_index 16]
lappend east rsp_ready rsp_valid {*}[bits rsp_data 96]

# every port named exactly once, and no name without a port
set placed [concat $west $east]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  utl::error FLW 906 "the pin order names a port twice"
}
foreach name $placed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 907 "pin order names $name, which is no port"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $placed} {
    utl::error FLW 902 "port $name has no place in the pin order"
  }
}

place_side $west west {Metal3 Metal5}
# The top's free-list SRAMs stand beside both ends of the east edge, so the east pins keep to the stretch between them.
place_side $east east {Metal3 Metal5} $::env(PINS_EAST_CLEAR)
