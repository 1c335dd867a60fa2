# The repairs after global routing leave the overflow of the cells that they add, which incremental updates do not move,
# so the design is routed again in full before the guides are written for detailed routing.
# The router writes its congestion report only where some gcell edge is over the adjusted capacity, so a route that
# ends without one leaves a report that says so.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion
global_route -congestion_iterations 100 -early_end 0 -allow_congestion -congestion_report_file $congestion
if {![file exists $congestion]} {
  set stream [open $congestion w]
  puts $stream "no gcell edge over the adjusted capacity"
  close $stream
}
write_guides $::env(RESULTS_DIR)/route.guide
