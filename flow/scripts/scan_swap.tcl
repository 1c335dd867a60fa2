# scan flip-flops in place of the plain ones
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, so each flip-flop is rebuilt under its own name rather than swapped.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $name -> q size]} continue
  set twin [$db findMaster "sg13g2_sdfrbp${q}_${size}"]
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# Inferred clock gates come with their test enable tied off, so every gate is given scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne "NULL" && [[$test_enable getNet] getName] eq [$scan_enable getName]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    incr ties
  }
}
utl::report "scan: $swapped flip-flops swapped, $gates clock gates given scan_en, $ties idle tie cells removed"
