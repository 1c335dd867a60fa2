# timing view of one corner, and the abstract, from the level's own database
set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set out $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The views carry no port driver, so timing_view leaves set_driving_cell out of the SDC.
set timing_view 1
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
if {[info exists ::env(VIEW_KIT_VIAS)]} {
  source [file join [file dirname [info script]] kit_vias.tcl]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(VIEW_RCX) ne ""} {
  extract_parasitics -ext_model_file $::env(VIEW_RCX)
  write_spef $out/${top}_${corner}.spef
  read_spef $out/${top}_${corner}.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_${corner} $out/${top}_${corner}.lib
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out/${top}.lef
}

# Mean clock arrival at the level's own registers, SRAMs left out, which the top balances its own registers against.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 931 "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
set clock_file [open $out/${top}_${corner}_clock.txt w]
puts $clock_file [format "mean register clock arrival %.4f ns over %d registers" [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}] [llength $arrivals]]
close $clock_file
