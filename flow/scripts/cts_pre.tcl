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

# The partitions leave it too. Given their pins as sinks, the tree builder balanced them through the views' insertion delay
# with paths 19 to 40 buffers deep, 3.4 to 5.3 ns long and 1.9 ns of skew, so they get branches of their own after the tree.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "icm_part"} continue
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins $inst [[$iterm getNet] getName]
  $iterm disconnect
}
utl::report "clock: [expr {[llength $::partition_clock_pins] / 2}] partition clock pins held out of the register tree"
