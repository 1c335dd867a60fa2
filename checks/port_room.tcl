# The partition's room at each port in one mode and corner: its worst slack on the budgets of its port constraints.
# An input may arrive up to its setup slack later than its maximum budget, and down to its hold slack earlier than its
# minimum; an output's paths beyond the pin may take its setup slack more than the maximum budget, and its hold slack
# less than the minimum. The plan's derivation of the port budgets reads these figures.
set corner $::env(ROOM_CORNER)
foreach lib $::env(ROOM_LIBS) {
  read_liberty $lib
}
read_db $::env(ROOM_DB)
set ::clock_tree_built 1
read_sdc $::env(ROOM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROOM_SPEF)

proc figure {value} {
  expr {$value eq "" || abs($value) > 1e20 ? "-" : [format %.4f $value]}
}

set out [open $::env(ROOM_OUT) w]
puts $out "room $::env(ROOM_MODE) $corner"
set count 0
foreach pin [all_inputs] {
  set port [get_full_name $pin]
  if {$port eq "clk"} continue
  puts $out "port $port input [figure [get_property $pin slack_max]] [figure [get_property $pin slack_min]]"
  incr count
}
foreach pin [all_outputs] {
  set port [get_full_name $pin]
  puts $out "port $port output [figure [get_property $pin slack_max]] [figure [get_property $pin slack_min]]"
  incr count
}
close $out
if {!$count} {
  utl::error FLW 970 "no port found"
}
puts "port room: $count ports in $::env(ROOM_MODE) at $corner"
