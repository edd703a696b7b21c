# Antenna repair after global routing

# Repair with a 30% ratio margin, because detailed routing lengthens some nets. Each round
# reroutes the nets that it changed, so three rounds bound the time.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again, since the diodes changed some routes
write_guides $::env(RESULTS_DIR)/route.guide
