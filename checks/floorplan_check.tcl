set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {ok item text} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $text"
  } else {
    incr failed
    puts "FAIL $item: $text"
  }
}

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# settings of the flow, as make would read them
set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

set cells {}
set memories {}
set partitions {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master getName] eq "icm_part"} {
    lappend partitions $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    lappend memories $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances without a place"

# utilization and outline
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "icm_part"} {
  set target [expr {100.0 * [dict get $settings FLOORPLAN_UTILIZATION]}]
  verdict [expr {$utilization >= $target - 2.0 && $utilization <= $target + 10.0}] utilization [format "%.1f%% of the core, target %.0f%% (placed cells may add up to 10 points)" $utilization $target]
  verdict [expr {abs([$die dy] / double($dbu) - [dict get $settings FLOORPLAN_HEIGHT]) <= 4.0}] height "[um [$die dy]] um against [dict get $settings FLOORPLAN_HEIGHT] um"
} else {
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu / 1e6}]
  verdict [expr {$die_area <= [dict get $settings FLOORPLAN_MAX_AREA]}] die_area [format "%.3f mm2, at most %s mm2" $die_area [dict get $settings FLOORPLAN_MAX_AREA]]
  set strips [expr {$core_area - 4.0 * [[[lindex $partitions 0] getMaster] getWidth] * [[[lindex $partitions 0] getMaster] getHeight] / $dbu / $dbu}]
  set memory_area [expr {$macro_area - ($core_area - $strips)}]
  set strip_utilization [expr {100.0 * ($cell_area + $memory_area) / $strips}]
  verdict [expr {$strip_utilization <= 70.0}] utilization [format "%.1f%% of the strips, at most 70%%" $strip_utilization]
}

# macro orientation and place
set halo_pin [expr {round([dict get $settings MACRO_HALO_PIN] * $dbu)}]
set halo_side [expr {round([dict get $settings MACRO_HALO_SIDE] * $dbu)}]
if {$level eq "icm_part"} {
  verdict [expr {[llength $memories] == 4}] memories "[llength $memories] SRAMs, 4 expected"
  foreach inst $memories {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {(?:u_bank|g_bank\\?\[)([0-9])} $name -> bank]} {
      verdict 0 orientation "$name belongs to no bank"
      continue
    }
    set orient [expr {$bank == 0 ? "R0" : "MX"}]
    set edge [expr {$bank == 0 ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict [expr {[$inst getOrient] eq $orient && $edge}] orientation "$name [$inst getOrient] against $orient, on the [expr {$bank == 0 ? "north" : "south"}] edge: [expr {$edge ? "yes" : "no"}]"
  }
} else {
  verdict [expr {[llength $partitions] == 4 && [llength $memories] == 8}] macros "[llength $partitions] partitions and [llength $memories] free-list SRAMs, 4 and 8 expected"
  set stack {}
  foreach inst $partitions {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend stack [list $index [[$inst getBBox] yMin] $inst]
  }
  set stack [lsort -integer -index 0 $stack]
  set stack_x [[[lindex $stack 0 2] getBBox] xMin]
  set previous ""
  foreach entry $stack {
    lassign $entry index y inst
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq "R0" && [$box xMin] == $stack_x}] orientation "[$inst getName] [$inst getOrient] at x [um [$box xMin]]"
    if {$previous ne ""} {
      set channel [expr {[$box yMin] - [$previous yMax]}]
      verdict [expr {$channel >= 0 && $channel <= 30 * $dbu}] channel "[um $channel] um below [$inst getName], at most 30 um"
    }
    set previous $box
  }
  foreach inst $memories {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[([0-9]+)} $name -> bank]} {
      verdict 0 orientation "$name has no bank number"
      continue
    }
    set partition [lindex $stack [expr {$bank % 4}] 2]
    set part_box [$partition getBBox]
    set box [$inst getBBox]
    set orient [expr {$bank < 4 ? "R0" : "MX"}]
    set beside [expr {[$box xMin] >= [$part_box xMax] && [$box yMin] >= [$part_box yMin] && [$box yMax] <= [$part_box yMax]}]
    verdict [expr {[$inst getOrient] eq $orient && $beside}] orientation "$name [$inst getOrient] against $orient, beside [$partition getName]: [expr {$beside ? "yes" : "no"}]"
  }
}

# keep-outs: no cell within a halo, and at the top only repair buffers in the channels
set intruders 0
foreach inst $memories {
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
  set keep [list [expr {max([$core xMin], [$box xMin] - $halo_side)}] [expr {max([$core yMin], [$box yMin] - ($pin_side eq "south" ? $halo_pin : $halo_side))}] [expr {min([$core xMax], [$box xMax] + $halo_side)}] [expr {min([$core yMax], [$box yMax] + ($pin_side eq "north" ? $halo_pin : $halo_side))}]]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] {*}$keep]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells inside SRAM keep-outs"
if {$level eq "icm_top"} {
  set logic 0
  foreach cell $cells {
    set box [$cell getBBox]
    foreach entry [lrange $stack 0 2] next [lrange $stack 1 3] {
      set low [[lindex $entry 2] getBBox]
      set high [[lindex $next 2] getBBox]
      if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$high yMin] && [$box xMin] >= [$low xMin] && [$box xMax] <= [$low xMax]} {
        if {![regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[$cell getMaster] getName]]} {
          incr logic
          if {$logic <= 5} {
            puts "  [$cell getName] ([[$cell getMaster] getName]) stands in a channel"
          }
        }
      }
    }
  }
  verdict [expr {$logic == 0}] channel_cells "$logic cells other than buffers in the channels"
}

# pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
if {$level eq "icm_part"} {
  set rules {{^(clk|rst_n|req_.*|cfg_.*|mbist_.*)$} west {^(rsp_.*|alloc_.*|rel_.*|scan_.*|test_mode)$} east}
} else {
  set rules {{^req_} west {^rsp_} east {.} south}
}
set wrong 0
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    incr wrong
    puts "  $name has no pin"
    continue
  }
  foreach {pattern side} $rules {
    if {[regexp $pattern $name]} break
  }
  set actual [pin_side $bterm]
  if {$actual ne $side} {
    incr wrong
    if {$wrong <= 5} {
      puts "  $name on the $actual side, $side expected"
    }
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
}
verdict [expr {$wrong == 0}] pin_sides "$wrong ports off their side"

# routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers [lsort -unique $layers]
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && [dict get $settings MIN_ROUTING_LAYER] in $allowed}] routing_layers "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], Metal5 at most"
set high [lmap layer $layers { expr {$layer in $allowed ? [continue] : $layer} }]
verdict [expr {[llength $high] == 0}] pin_layers "signal pins on $layers"
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
      incr wired
      break
    }
  }
}
verdict [expr {$wired == 0}] wire_layers "$wired signal nets with wires above Metal5"

# scan chains: from each stitched scan_in, through SCD and Q, to its scan_out
proc loads {net} {
  lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]} }
}

# the net and all that buffers and inverters repeat it onto
proc buffered {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [loads [lindex $found $index]] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      if {$out ne "NULL" && $out ni $found} {
        lappend found $out
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach other [buffered $net] {
    if {$name in [lmap bterm [$other getBTerms] { $bterm getName }]} {
      return 1
    }
  }
  return 0
}

set flops [lmap cell $cells { expr {[string match sg13g2_sdfrbp* [[$cell getMaster] getName]] ? $cell : [continue]} }]
set on_chain [dict create]
set chains 0
set longest 0
set broken 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    incr broken
    puts "  scan_in\[$index\] drives nothing"
    continue
  }
  set through_partition 0
  foreach other [buffered $net] {
    foreach iterm [$other getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "icm_part"} {
        set through_partition 1
      }
    }
  }
  if {$through_partition} continue
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach other [buffered $net] {
      foreach iterm [loads $other] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} break
    dict set on_chain [$next getName] $index
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$length == 0 || $net eq "NULL" || ![reaches_port $net "scan_out\[$index\]"]} {
    incr broken
    puts "  chain $index stops after $length flip-flops without reaching scan_out\[$index\]"
  }
  if {$last ne "" && [string match [dict get $settings SCAN_NO_TAIL] [$last getName]]} {
    incr broken
    puts "  chain $index ends on the synchronizer stage [$last getName]"
  }
  incr chains
  set longest [expr {max($longest, $length)}]
}
set expected [expr {$level eq "icm_part" ? 10 : 6}]
verdict [expr {$chains == $expected && $broken == 0}] chains "$chains chains of the level, $expected expected, $broken broken"
verdict [expr {$longest <= [dict get $settings SCAN_MAX_LENGTH]}] chain_length "longest chain $longest, at most [dict get $settings SCAN_MAX_LENGTH]"
set off [expr {[llength $flops] - [dict size $on_chain]}]
verdict [expr {$off == 0}] chain_cover "$off of [llength $flops] scan flip-flops on no chain"

# scan enable: every scan flip-flop and clock gate on the scan_en tree, through an even number of inverters
set tree [dict create]
set front [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $front] > 0} {
  lassign $front net parity
  set front [lrange $front 2 end]
  dict set tree [$net getName] $parity
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
    set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
    if {$out ne "NULL" && ![dict exists $tree [$out getName]]} {
      lappend front $out [expr {$kind eq "buf" ? $parity : 1 - $parity}]
    }
  }
}
set loose 0
foreach cell $cells {
  set pin [$cell findITerm SCE]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  if {$net eq "NULL" || ![dict exists $tree [$net getName]] || [dict get $tree [$net getName]] != 0} {
    incr loose
  }
}
verdict [expr {$loose == 0}] scan_enable "$loose scan flip-flops or clock gates off the scan_en tree"

if {$level eq "icm_top"} {
  set wrong 0
  foreach entry $stack {
    lassign $entry index y inst
    for {set chain 0} {$chain < 10} {incr chain} {
      set in [[$inst findITerm "scan_in\[$chain\]"] getNet]
      set out [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set bit [expr {10 * $index + $chain}]
      set port [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set in_ok [expr {$in ne "NULL" && $port ne "NULL" && $in in [buffered $port]}]
      set out_ok [expr {$out ne "NULL" && [reaches_port $out "scan_out\[$bit\]"]}]
      if {!$in_ok || !$out_ok} {
        incr wrong
      }
    }
  }
  verdict [expr {$wrong == 0}] partition_chains "$wrong partition chains not on their own die pins"
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
