# paths out of the partitions back in hold timing
set partition_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == icm_part" *] -filter "direction == output"]
if {[llength $partition_outputs] > 0} {
  unset_path_exceptions -hold -through $partition_outputs
}

# The router is called once more after the repairs, so that the congestion report and the guides are those of the route
# that detailed routing follows. It writes its report only where some gcell edge is over the adjusted capacity, so a
# route that ends without one leaves a report that says so.
# A route that stores no marker writes the markers of an earlier route into its report, so the
# earlier route's markers go first.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -early_end 0 -allow_congestion -congestion_report_file $congestion
if {![file exists $congestion]} {
  set stream [open $congestion w]
  puts $stream "no gcell edge over the adjusted capacity"
  close $stream
}
write_guides $::env(RESULTS_DIR)/route.guide
