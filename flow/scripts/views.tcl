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
