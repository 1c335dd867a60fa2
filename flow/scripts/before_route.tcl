# port buffers
# Repair may fold a port's buffer into the gate behind it, and every port must meet a buffer, so one goes back in at the pin.
set block [ord::get_db_block]
# An input's buffer takes over the wire that repair sized for the port's own driver, so it gets a strong one.
set input_master [[ord::get_db] findMaster sg13g2_buf_8]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]

proc port_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hold repair leaves delay cells and inverters at many ports, and these count as buffers.
proc is_buffer {iterm} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]
}

proc is_diode {iterm} {
  string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

global_route -start_incremental
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] != 1} continue
  set cells [lmap iterm [$net getITerms] { expr {[is_diode $iterm] ? [continue] : $iterm} }]
  if {![llength $cells]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength [lmap iterm $cells { expr {[is_buffer $iterm] ? [continue] : $iterm} }]]} continue
    set moved $cells
  } else {
    set drivers [lmap iterm $cells { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || [is_buffer $drivers] || [string match sg13g2_tie* [[[$drivers getInst] getMaster] getName]]} continue
    set moved $drivers
  }
  set name "port_buffer_$added"
  set buffer_master [expr {[$bterm getIoType] eq "INPUT" ? $input_master : $output_master}]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  lassign [port_point $bterm] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
# Overflow is judged where global route ran, so this small update may leave what that run left.
global_route -end_incremental -allow_congestion
utl::report "route: $added port buffers put back"

# fillers
# Filler goes in ahead of the router, which then routes around it. The kit's decap cells break a Metal1 rule, so FILL_CELLS holds plain fillers only.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
