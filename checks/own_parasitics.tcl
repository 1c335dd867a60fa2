foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_db $::env(OWN_DB)
source $::env(OWN_RC)

# Antenna diodes stay in the netlist, because the extracted nets carry their pins; fillers hold no logic.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(OWN_NETLIST)

# outlines, to see that the top was laid out around this partition
set block [ord::get_db_block]
set die [$block getDieArea]
puts "outline [$block getName] [$die dx] [$die dy]"
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster icm_part]
  if {$master ne "NULL"} {
    puts "outline icm_part [$master getWidth] [$master getHeight] as placed in [$block getName]"
  }
}

# Routed stages are extracted with the kit's rules and via resistance, never from the flow's own SPEF, which has the
# platform's vias; placed ones are only estimated.
if {$::env(OWN_RCX) ne ""} {
  source [file join [file dirname [info script]] .. flow scripts kit_vias.tcl]
  extract_parasitics -ext_model_file $::env(OWN_RCX)
  write_spef $::env(OWN_SPEF)
  set source "extracted with [file tail $::env(OWN_RCX)] and the kit's via resistance"
} else {
  estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
  set source "estimated from placement"
}
if {![file exists $::env(OWN_SPEF)] || [file size $::env(OWN_SPEF)] == 0} {
  puts "ERROR no parasitics in $::env(OWN_SPEF)"
  exit 1
}
puts "parasitics: $source"
