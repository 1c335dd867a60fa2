proc own_fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
set own_level $::env(OWN_LEVEL)
read_verilog $::env(OWN_NETLIST)
if {$own_level eq "icm_top"} {
  read_verilog $::env(OWN_PART_NETLIST)
}
link_design -hier $own_level

set own_partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == icm_part" *] { get_full_name $cell }]]
if {$own_level eq "icm_top" && [llength $own_partitions] != 4} {
  own_fail "read: [llength $own_partitions] partition instances in the top netlist, 4 expected"
}
read_spef $::env(OWN_SPEF)
foreach partition $own_partitions {
  read_spef -path $partition $::env(OWN_PART_SPEF)
}

# Tie cells and unread ports carry no parasitics, so they are not counted as missing.
proc own_unannotated {} {
  set file [file join $::env(OWN_OUT) unannotated.txt]
  report_parasitic_annotation -report_unannotated > $file
  set count 0
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found } $line]} continue
    if {[regexp {/L_(HI|LO)$} $line]} continue
    if {[string first / $line] < 0 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports -quiet $line]]]] == 0} continue
    incr count
  }
  close $stream
  return $count
}

# Port delays follow the tree (the SDC reads the mean register clock arrival), so each mode's scene is made ahead of its SDC.
# Only the first scene takes over the parasitics read so far, so a session times one mode.
proc own_read_modes {modes corner} {
  if {[llength $modes] != 1} {
    own_fail "read: one mode a session, given '$modes'"
  }
  set ::clock_tree_built $::env(OWN_TREE_BUILT)
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $::env(OWN_LIBS)
    read_sdc -mode $mode [file join $::env(OWN_SDC_DIR) ${::own_level}_${mode}.sdc]
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
