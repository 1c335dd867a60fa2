read_db $::env(HANDOFF_DB)
set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)

# Cells without a signal pin hold no logic. Fillers hold no device either, so only they leave the netlist with supplies.
set physical {}
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
    if {[llength $signals] > 0} continue
    lappend physical [$master getName]
    if {[string match *_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out/$top.pg.v
puts "netlists of $top: [llength $physical] masters without signal pins left out, [llength $fillers] of them fillers"
