# die pins: requests and credits west, responses east, clock, reset, BIST and scan south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins are spread evenly between two points of a side, on the track grid, taking the layers in turn.
proc place_span {names side low high layers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set grid [expr {$side in {west east} ? 420 : 480}]
  set step [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {($low + int(($index + 0.5) * $step)) / $grid * $grid}]
    switch $side {
      west { set location [list [$die xMin] $along] }
      east { set location [list [$die xMax] $along] }
      south { set location [list $along [$die yMin]] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set size [expr {$side eq "south" ? {0.2 0.8} : {0.8 0.2}}]
    place_pin -pin_name $name -layer $layer -location [lmap value $location { expr {double($value) / $dbu} }] -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west: credits beside their partition, requests between them
# Each credit pin stands level with the partition pin that drives it, so that its net crosses the west strip
# straight and stays out of the request corridor. Credit 8r + 2p + b is bank b of requester r in partition p.
set margin [expr {5 * $dbu}]
set taken {}
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icm_part"} continue
  regexp {([0-9]+)$} [$inst getName] -> part
  for {set r 0} {$r < 10} {incr r} {
    for {set b 0} {$b < 2} {incr b} {
      set box [[$inst findITerm "req_credit\[[expr {2 * $r + $b}]\]"] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / 420 * 420}]
      set name "req_credit\[[expr {8 * $r + 2 * $part + $b}]\]"
      place_pin -pin_name $name -layer Metal3 -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]] -pin_size {0.8 0.2} -force_to_die_boundary
      lappend taken [expr {$y / 420}]
      lappend west $name
    }
  }
}

# requests on the tracks left between the credits
set free {}
for {set track [expr {([$die yMin] + $margin) / 420 + 1}]} {$track * 420 < [$die yMax] - $margin} {incr track} {
  if {$track in $taken || $track - 1 in $taken || $track + 1 in $taken} continue
  lappend free $track
}
set requests {}
for {set r 0} {$r < 10} {incr r} {
  lappend requests "req_valid\[$r\]" {*}[bits req_data [expr {84 * $r}] 84]
}
set step [expr {double([llength $free]) / [llength $requests]}]
set index 0
foreach name $requests {
  set y [expr {[lindex $free [expr {int(($index + 0.5) * $step)}]] * 420}]
  place_pin -pin_name $name -layer Metal3 -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]] -pin_size {0.8 0.2} -force_to_die_boundary
  lappend west $name
  incr index
}

# east: each channel beside its own partition
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icm_part"} continue
  regexp {([0-9]+)$} [$inst getName] -> channel
  set box [$inst getBBox]
  set names [list "rsp_ready\[$channel\]" "rsp_valid\[$channel\]" {*}[bits rsp_data [expr {96 * $channel}] 96]]
  place_span $names east [expr {[$box yMin] + $margin}] [expr {[$box yMax] - $margin}] {Metal3}
}

# south: clock, reset, BIST and the west strip's own chains under the west strip, the other scan pins under the east strip
set west_strip [expr {round($::env(WEST_STRIP) * $dbu)}]
set west_chains [lmap chain $::env(SCAN_WEST_CHAINS) { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]
set south_west [list rst_n mbist_start clk mbist_done {*}[bits mbist_fail 0 24] {*}[concat {*}$west_chains]]
place_span $south_west south [expr {[$die xMin] + $margin}] [expr {[$die xMin] + $west_strip - $margin}] {Metal2}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icm_part"} {
    set east_strip_left [[$inst getBBox] xMax]
    break
  }
}
set south_east [list test_mode scan_en {*}[lmap name [concat [bits scan_in 0 46] [bits scan_out 0 46]] { expr {$name in $south_west ? [continue] : $name} }]]
place_span $south_east south [expr {$east_strip_left + $margin}] [expr {[$die xMax] - $margin}] {Metal2}

# every port must have been named above
set placed [concat $west $south_west $south_east]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match rsp_* $name]} continue
  if {$name ni $placed} {
    utl::error FLW 915 "port $name has no place in the pin order"
  }
}
