# Each SRAM output drives one capture flip-flop, which stands fixed at the pin edge so that the read path is the macro's access and a stub of wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]

proc input_pins {net} {
  if {$net eq "NULL"} {
    return {}
  }
  lmap pin [$net getITerms] { expr {[[$pin getMTerm] getIoType] eq "INPUT" ? $pin : [continue]} }
}

set placed 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set facing_south [expr {[$inst getOrient] eq "R0"}]

  # first row clear of the pin-side keep-out, then the one beyond it
  if {$facing_south} {
    set first [expr {(([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height + [$core yMin]}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {(([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height + [$core yMin]}]
    set step $row_height
  }

  # Outputs stand closer than a flip-flop is wide, so neighbours alternate between the two rows.
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  set index 0
  foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry x iterm
    set loads [input_pins [$iterm getNet]]

    # Without a clock gate the register's hold logic (a multiplexer or an and-or gate) stands between, and it is fixed beside the flip-flop.
    set between {}
    while {[llength $loads] == 1 && [[$loads getMTerm] getName] ne "D" && [llength $between] < 2} {
      set gate [$loads getInst]
      set outputs_of_gate [lmap pin [$gate getITerms] { expr {[[$pin getMTerm] getIoType] eq "OUTPUT" ? $pin : [continue]} }]
      if {[llength $outputs_of_gate] != 1} break
      lappend between $gate
      set loads [input_pins [$outputs_of_gate getNet]]
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      utl::warn FLW 931 "[$inst getName]/[[$iterm getMTerm] getName] reaches [llength $loads] pins, not one flip-flop"
      continue
    }
    set cells [list [$loads getInst] {*}$between]
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set left [expr {(($x - $width / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set y [expr {$first + ($index % 2) * $step}]
    foreach cell $cells {
      $cell setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
      $cell setLocation $left $y
      $cell setPlacementStatus FIRM
      if {[$cell getGroup] ne "NULL"} {
        [$cell getGroup] removeInst $cell
      }
      incr left [[$cell getMaster] getWidth]
    }
    incr index
    incr placed
  }
}
utl::report "capture: $placed SRAM capture flip-flops fixed at the pin edges"
