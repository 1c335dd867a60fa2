read_db $::env(ROUTE_CHECK_DB)

# router rules on the whole layout
drt::check_drc -output_file $::env(ROUTE_CHECK_DRC)

# antennas on the detailed routes
check_antennas -report_file $::env(ROUTE_CHECK_ANTENNA)

puts "route check: done"
