# The SRAMs leave the register tree here and get their own early branch once the tree is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::memory_clock_pins $inst $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::report "clock: [expr {[llength $::memory_clock_pins] / 3}] SRAM clock pins held out of the register tree"
