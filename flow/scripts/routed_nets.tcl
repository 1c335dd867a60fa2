# net and buffer edits that the routed stage and the routed-stage ECO share; each caller extracts and routes itself

# Signal nets whose wire is at least length um long and whose slowest input pin has a slew above slew, by the
# parasitics that timing holds; with skip_ruled, nets that already have a non-default rule are left out.
proc slow_long_nets {length slew {skip_ruled 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] < $length * $dbu} continue
    if {$skip_ruled && [$net getNonDefaultRule] ne "NULL"} continue
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slowest [expr {max($slowest, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
    if {$slowest > $slew} {
      lappend slow $net
    }
  }
  return $slow
}

# The nets go to twice the width and lose their wires, to be routed again.
proc widen_nets {nets} {
  if {[[ord::get_db_block] findNonDefaultRule crossing_wide] eq "NULL"} {
    create_ndr -name crossing_wide -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *1}
  }
  foreach net $nets {
    assign_ndr -ndr crossing_wide -net [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}

# A repair round can move every load off a buffer that an earlier round put in. Such a buffer drives nothing and goes.
# Returns the number removed.
proc remove_unloaded_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}
