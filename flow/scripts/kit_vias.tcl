# The platform's RC script sets every via to a tenth of the kit's resistance, and the database keeps it. Extraction
# then reads long wires with many vias far faster than sign-off, which takes the kit's values, so the cut layers get
# the kit's resistance back before any extraction.
set tech_lef [file join $::env(PDK_ROOT) ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cut 0
set restored 0
foreach line [split [read [set lef [open $tech_lef]]] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr restored
    set cut 0
  }
}
close $lef
if {$restored < 7} {
  error "vias: only $restored cut layers with a resistance in $tech_lef"
}
puts "vias: kit resistance on $restored cut layers"
